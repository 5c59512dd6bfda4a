# Sieradz-CCP build: RTL checks, flows of both levels, sign-off and hand-off views

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

export TMPDIR ?= /tmp

.PHONY: all bench ci signoff views clean

all: bench

include $(wildcard flow/ccp_channel.mk)
include $(wildcard flow/ccp_top.mk)
include $(wildcard flow/checks.mk)

bench:
	signoff run signoff/ccp_channel.toml --only lock,design,bench --out $(BUILD)/signoff_bench_channel
	signoff run signoff/ccp_top.toml --only lock,design,bench --out $(BUILD)/signoff_bench_top

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
