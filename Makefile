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
# own checks; make -k keeps going past a failing level or check
SIGNOFF_OUT = $(BUILD)/signoff

signoff-channel:
	signoff run signoff/ccp_channel.toml --out $(SIGNOFF_OUT)/ccp_channel

signoff-top:
	signoff run signoff/ccp_top.toml --out $(SIGNOFF_OUT)/ccp_top

signoff:
	$(MAKE) channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-eco channel-final channel-views
	$(MAKE) top-synth top-floorplan top-place top-cts top-grt top-route top-fill
	$(MAKE) top-shift-measure top-grt top-route top-fill top-final
	$(MAKE) views
	$(MAKE) -k signoff-channel signoff-top check-all check-constraints hold-report compare-views

# hand-off views of both levels
views: channel-handoff top-handoff

clean:
	rm -rf $(BUILD)/*
