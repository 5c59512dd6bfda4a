# Sieradz-CCP build: RTL checks, flows of both levels, sign-off and hand-off views

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

export TMPDIR ?= /tmp

.PHONY: all bench ci signoff signoff-channel signoff-top views clean

all: bench

include $(sort $(wildcard flow/*.mk))

bench:
	signoff run signoff/ccp_channel.toml --only lock,design,bench --out $(BUILD)/signoff_bench_channel
	signoff run signoff/ccp_top.toml --only lock,design,bench --out $(BUILD)/signoff_bench_top

ci:
	bash scripts/ci.sh

# every level from RTL to GDS, then the sign-off command and the project's
# own checks. The channel's sign-off run goes beside the top's flow, and the
# top's beside the checks that need no sign-off output; a failed sign-off
# run or check leaves a mark, the rest goes on, and the target fails at the
# end if any mark stands. SIGNOFF_FLAGS passes --record to both sign-off
# runs; the command refuses --release together with --record, since a
# release run compares its figures with the record (make release-runs).
SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CHANNEL_CORES ?= 4
SIGNOFF_TOP_CORES ?= 8
SIGNOFF_MARKS = $(BUILD)/signoff_marks

signoff-channel:
	signoff run signoff/ccp_channel.toml -j $(SIGNOFF_CHANNEL_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ccp_channel

signoff-top:
	signoff run signoff/ccp_top.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ccp_top

# a target run for its mark: the make of NAME, and a file in SIGNOFF_MARKS if it fails
marked-%:
	mkdir -p $(SIGNOFF_MARKS)
	$(MAKE) -j1 $* || touch $(SIGNOFF_MARKS)/$*

.PHONY: channel-build top-build signoff-checks
# the stages of a level run one after another (-j1), also under the
# parallel make of signoff
channel-build:
	$(MAKE) -j1 channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-eco channel-final channel-views

# the top is measured on its first route and again on its second, and
# routed a third time: on the clean build of 15c9e0f the second route moved
# the link_clk registers' shift arrival by 0.17 ns from what the first
# route read, and shift hold missed by 0.155 ns (runs/release_build1.rst)
top-build:
	$(MAKE) -j1 top-synth top-floorplan top-place top-cts top-grt top-route top-fill
	$(MAKE) -j1 top-shift-measure top-grt top-route top-fill
	$(MAKE) -j1 top-shift-measure top-grt top-route top-fill top-final
	$(MAKE) -j1 top-skew-gate

signoff-checks: marked-check-xprop marked-check-hold-area marked-check-clocks marked-check-scan \
  marked-check-utilization marked-check-constraints marked-hold-report

# the top's final route is measured with its extraction before sign-off,
# and measured and routed once more when core_clk skew across levels exceeds
# 0.75 ns: release 1.0 signed off at 0.760 ns against the specification's
# 0.8 after a third route that nothing measured
TOP_SKEW_GATE = python3 scripts/skew_gate.py --channel $(CHANNEL_RESULTS) --top $(TOP_RESULTS) \
  --views $(TOP_CHANNEL_VIEWS) --out $(TOP_WORK)/skew_gate
top-skew-gate:
	status=0; $(TOP_SKEW_GATE) --log $(TOP_WORK)/skew_gate_1.log || status=$$?; \
	if [ $$status -eq 3 ]; then \
	  $(MAKE) -j1 top-shift-measure top-grt top-route top-fill top-final || exit 1; \
	  $(TOP_SKEW_GATE) --gate 0.8 --log $(TOP_WORK)/skew_gate_2.log; \
	elif [ $$status -ne 0 ]; then \
	  exit 1; \
	fi

# after both levels are built, three lanes run side by side (-j 3): the
# top's sign-off run, then flat timing and the comparison of views, which
# read its netlist and extraction; the checks of both databases; and the
# kit's antenna deck on each level's GDS. A sign-off run keeps about five of
# its eight threads busy (its checks wait on DRC), so the other lanes fill
# the machine.
.PHONY: signoff-lane-top signoff-lane-checks signoff-lane-antenna
signoff-lane-top:
	$(MAKE) -j1 marked-signoff-top marked-check-flat-timing marked-compare-views

signoff-lane-checks: signoff-checks

signoff-lane-antenna:
	$(MAKE) -j1 marked-check-antenna-top marked-check-antenna-margin-top

signoff:
	rm -rf $(SIGNOFF_MARKS)
	$(MAKE) channel-build
	$(MAKE) -j 3 marked-signoff-channel top-build marked-check-antenna-channel-all
	$(MAKE) -j 3 signoff-lane-top signoff-lane-checks signoff-lane-antenna
	$(MAKE) marked-views
	@if [ -n "$$(ls $(SIGNOFF_MARKS))" ]; then echo "make signoff: failed: $$(ls $(SIGNOFF_MARKS) | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every sign-off run and check passed"

.PHONY: check-antenna-channel-all
check-antenna-channel-all:
	$(MAKE) -j1 marked-check-antenna-channel marked-check-antenna-margin-channel

# release runs on the databases in build/, each in a folder of its own,
# after make signoff SIGNOFF_FLAGS=--record has written the record that they
# compare with
.PHONY: release-runs release-channel release-top
release-channel:
	signoff run signoff/ccp_channel.toml -j $(SIGNOFF_CHANNEL_CORES) --release --out $(BUILD)/signoff_release/ccp_channel

release-top:
	signoff run signoff/ccp_top.toml -j $(SIGNOFF_TOP_CORES) --release --out $(BUILD)/signoff_release/ccp_top

release-runs:
	rm -rf $(SIGNOFF_MARKS)
	$(MAKE) -j 2 marked-release-channel marked-release-top
	@if [ -n "$$(ls $(SIGNOFF_MARKS))" ]; then echo "make release-runs: failed: $$(ls $(SIGNOFF_MARKS) | tr '\n' ' ')"; exit 1; fi

# the top's DRC with the kit's extra rules, in a run of its own on the
# routed top; it takes hours, so it stays out of make signoff
.PHONY: top-drc-extra
top-drc-extra:
	signoff run signoff/ccp_top_drc_extra.toml --only drc -j $(SIGNOFF_TOP_CORES) --out $(BUILD)/signoff_drc_extra/ccp_top

# hand-off views of both levels
views: channel-handoff top-handoff

clean:
	rm -rf $(BUILD)/*
