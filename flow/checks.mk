CHECK_OUT ?= $(CURDIR)/build/checks
CHECK_CHANNEL_RESULTS ?= $(CURDIR)/build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base
CHECK_TOP_RESULTS ?= $(CURDIR)/build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base
CHECK_CHANNEL_VIEWS ?= $(CURDIR)/build/ccp_channel/views
CHECK_CHANNEL_SIGNOFF ?= $(CURDIR)/build/signoff/ccp_channel
CHECK_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/ccp_top

.PHONY: check-all check-xprop check-hold-area check-clocks check-flat-timing check-scan check-utilization \
  check-antenna check-antenna-selftest

# make -k check-all runs every check and reports each miss
check-all: check-xprop check-hold-area check-clocks check-flat-timing check-scan check-utilization

check-xprop:
	python3 scripts/check_xprop.py ccp_channel --out $(CHECK_OUT)/xprop
	python3 scripts/check_xprop.py ccp_top --out $(CHECK_OUT)/xprop

check-hold-area:
	openroad -exit -no_init -no_splash -threads 1 -python scripts/check_hold_area.py \
	  ccp_channel=$(CHECK_CHANNEL_RESULTS) ccp_top=$(CHECK_TOP_RESULTS)

check-clocks:
	python3 scripts/check_clocks.py --channel $(CHECK_CHANNEL_RESULTS) --top $(CHECK_TOP_RESULTS) \
	  --views $(CHECK_CHANNEL_VIEWS) --out $(CHECK_OUT)/clocks

check-flat-timing:
	python3 scripts/check_flat_timing.py \
	  --channel-netlist $(CHECK_CHANNEL_SIGNOFF)/layout/final.v --channel-spef $(CHECK_CHANNEL_SIGNOFF)/parasitics \
	  --top-netlist $(CHECK_TOP_SIGNOFF)/layout/final.v --top-spef $(CHECK_TOP_SIGNOFF)/parasitics \
	  --views $(CHECK_CHANNEL_VIEWS) --out $(CHECK_OUT)/flat

check-scan:
	python3 scripts/check_scan.py ccp_channel --channel $(CHECK_CHANNEL_RESULTS) --out $(CHECK_OUT)/scan_channel
	python3 scripts/check_scan.py ccp_top --channel $(CHECK_CHANNEL_RESULTS) --top $(CHECK_TOP_RESULTS) \
	  --out $(CHECK_OUT)/scan_top

# utilization and the rest of the floorplan targets on the channel's final database
check-utilization:
	openroad -exit -no_init -python scripts/check_floorplan.py $(CHECK_CHANNEL_RESULTS)/6_final.odb

# antenna ratios in each level's GDS with no credit for a diode that only a
# higher metal joins (scripts/check_antenna.py); not part of make signoff.
# The top's GDS holds the channels' layout too. About 20 minutes a level.
ANTENNA_THREADS ?= 2
check-antenna:
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(CHECK_CHANNEL_RESULTS)/6_final.gds --top ccp_channel \
	  --name ccp_channel --threads $(ANTENNA_THREADS) --out $(CHECK_OUT)/antenna
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(CHECK_TOP_RESULTS)/6_final.gds --top ccp_top \
	  --name ccp_top --threads $(ANTENNA_THREADS) --out $(CHECK_OUT)/antenna

# the check must fail on a gate with a 2 mm wire and no diode
check-antenna-selftest:
	$(PYTHON_EXE) scripts/check_antenna.py --selftest --out $(CHECK_OUT)/antenna_selftest
