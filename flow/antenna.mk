# the kit's antenna deck, as shipped, on each level's GDS; the top's GDS holds
# the channels' layout too
ANTENNA_THREADS ?= 2
ANTENNA_TIMEOUT ?= 7200

.PHONY: check-antenna-channel check-antenna-top check-antenna-selftest \
  check-antenna-margin-channel check-antenna-margin-top check-antenna-margin-selftest

check-antenna-channel:
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(CHECK_CHANNEL_RESULTS)/6_final.gds --top ccp_channel \
	  --name ccp_channel --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) --out $(CHECK_OUT)/antenna

check-antenna-top:
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(CHECK_TOP_RESULTS)/6_final.gds --top ccp_top \
	  --name ccp_top --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT) --out $(CHECK_OUT)/antenna

# a gate with a 2 mm wire and no diode must fail, and bad reports are refused
check-antenna-selftest:
	$(PYTHON_EXE) scripts/check_antenna.py --selftest --threads 1 --out $(CHECK_OUT)/antenna_selftest

# the router's ratios on the final database, each held below its limit by
# the margin that flow/antenna_repair.tcl repairs to
check-antenna-margin-channel:
	python3 scripts/check_antenna_margin.py --odb $(CHECK_CHANNEL_RESULTS)/6_final.odb --level ccp_channel \
	  --name ccp_channel --out $(CHECK_OUT)/antenna_margin

check-antenna-margin-top:
	python3 scripts/check_antenna_margin.py --odb $(CHECK_TOP_RESULTS)/6_final.odb --level ccp_top \
	  --name ccp_top --out $(CHECK_OUT)/antenna_margin

# nets drawn at 0.6, 0.95 and 1.5 of the limit take the verdict that each
# margin must give
check-antenna-margin-selftest:
	python3 scripts/check_antenna_margin.py --selftest --out $(CHECK_OUT)/antenna_margin_selftest
