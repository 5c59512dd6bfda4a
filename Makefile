# Sieradz-CCP build: RTL checks, flows of both levels, sign-off and hand-off views

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

export TMPDIR ?= /tmp

.PHONY: all bench ci signoff signoff-channel signoff-top signoff-top-eco1 views clean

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

signoff-checks: marked-check-xprop marked-check-hold-area marked-check-clocks marked-check-scan \
  marked-check-utilization marked-check-constraints marked-hold-report

# after both levels are built, three lanes run side by side (-j 3): the
# top's sign-off run, then flat timing and the comparison of views, which
# read its netlist and extraction; release 1.0's database checks, then the
# ECO's once its database exists; and the ECO, then its sign-off run. A
# sign-off run keeps about five of its eight threads busy (its checks wait
# on DRC), so two of them and a check fill the machine. The ECO's flat
# timing, its comparison and the hand-off set come last.
.PHONY: signoff-lane-top signoff-lane-checks signoff-lane-eco1
signoff-lane-top:
	$(MAKE) -j1 marked-signoff-top marked-check-flat-timing marked-compare-views

signoff-lane-checks: signoff-checks marked-top-eco1
	$(MAKE) -j1 marked-eco1-checks-database

signoff-lane-eco1: marked-top-eco1
	$(MAKE) -j1 marked-signoff-top-eco1

signoff:
	rm -rf $(SIGNOFF_MARKS)
	$(MAKE) channel-build
	$(MAKE) -j 2 marked-signoff-channel top-build
	$(MAKE) -j 3 signoff-lane-top signoff-lane-checks signoff-lane-eco1
	$(MAKE) marked-eco1-checks-signoff
	$(MAKE) marked-views
	@if [ -n "$$(ls $(SIGNOFF_MARKS))" ]; then echo "make signoff: failed: $$(ls $(SIGNOFF_MARKS) | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every sign-off run and check passed"

# revision 1.1: the ECO configuration on the ECO database
signoff-top-eco1:
	signoff run signoff/ccp_top_eco1.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ccp_top_eco1

# release runs on the databases in build/, each in a folder of its own,
# after make signoff SIGNOFF_FLAGS=--record has written the record that they
# compare with. Release 1.1 is the channel of 1.0 and the ECO top; release-top
# repeats release 1.0's top.
.PHONY: release-runs release-channel release-top release-top-eco1
release-channel:
	signoff run signoff/ccp_channel.toml -j $(SIGNOFF_CHANNEL_CORES) --release --out $(BUILD)/signoff_release/ccp_channel

release-top:
	signoff run signoff/ccp_top.toml -j $(SIGNOFF_TOP_CORES) --release --out $(BUILD)/signoff_release/ccp_top

release-top-eco1:
	signoff run signoff/ccp_top_eco1.toml -j $(SIGNOFF_TOP_CORES) --release --out $(BUILD)/signoff_release/ccp_top_eco1

release-runs:
	rm -rf $(SIGNOFF_MARKS)
	$(MAKE) -j 2 marked-release-channel marked-release-top-eco1
	@if [ -n "$$(ls $(SIGNOFF_MARKS))" ]; then echo "make release-runs: failed: $$(ls $(SIGNOFF_MARKS) | tr '\n' ' ')"; exit 1; fi

# hand-off views of both levels
views: channel-handoff top-handoff

clean:
	rm -rf $(BUILD)/*
