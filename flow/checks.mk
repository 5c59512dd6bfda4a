CHECK_OUT ?= $(CURDIR)/build/checks
CHECK_CHANNEL_RESULTS ?= $(CURDIR)/build/ccp_channel/flow/results/ihp-sg13g2/ccp_channel/base
CHECK_TOP_RESULTS ?= $(CURDIR)/build/ccp_top/flow/results/ihp-sg13g2/ccp_top/base
CHECK_CHANNEL_VIEWS ?= $(CURDIR)/build/ccp_channel/views
CHECK_CHANNEL_SIGNOFF ?= $(CURDIR)/build/signoff/ccp_channel
CHECK_TOP_SIGNOFF ?= $(CURDIR)/build/signoff/ccp_top

.PHONY: check-all check-xprop check-hold-area check-clocks check-flat-timing check-scan check-utilization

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
	python3 scripts/check_scan.py ccp_channel --channel $(CHECK_CHANNEL_RESULTS) --probe --out $(CHECK_OUT)/scan_spare_probe

# a copy of the channel with a spare register spliced into chain 1 must fail the scan check
.PHONY: check-scan-spare-probe
check-scan-spare-probe:
	python3 scripts/check_scan.py ccp_channel --channel $(CHECK_CHANNEL_RESULTS) --probe --out $(CHECK_OUT)/scan_spare_probe

# utilization and the rest of the floorplan targets on the channel's final database
check-utilization:
	openroad -exit -no_init -python scripts/check_floorplan.py $(CHECK_CHANNEL_RESULTS)/6_final.odb

# the minimum-area markers of make top-drc-extra, measured on the top's whole
# GDS: the DRC run's own GDS holds the channels as black boxes and keeps some
# of their via pads without the wire under them
DRC_EXTRA_OUT ?= $(CURDIR)/build/signoff_drc_extra/ccp_top
.PHONY: check-drc-extra-markers
check-drc-extra-markers:
	$(PYTHON_EXE) scripts/check_min_area_markers.py --gds $(CHECK_TOP_RESULTS)/6_final.gds \
	  --report $(or $(wildcard $(DRC_EXTRA_OUT)/drc/*.lyrdb),$(error no DRC report in $(DRC_EXTRA_OUT)/drc: run make top-drc-extra))
