ECO1_CHECK_OUT ?= $(CURDIR)/build/checks_eco1
ECO1_SIGNOFF ?= $(CURDIR)/build/signoff/ccp_top_eco1
ECO1_SIGNOFF_CONFIG ?= $(CURDIR)/signoff/ccp_top_eco1.toml
ECO1_DESIGN ?= $(CURDIR)/designs/ccp_top_eco1.json
ECO1_CHANNEL_RESULTS ?= $(CHECK_CHANNEL_RESULTS)
ECO1_CHANNEL_VIEWS ?= $(CHECK_CHANNEL_VIEWS)
ECO1_CHANNEL_SIGNOFF ?= $(CHECK_CHANNEL_SIGNOFF)
ECO1_CHANNEL_RUN ?= release-1.0
ECO1_TOP_RUN ?= release-1.1
ECO1_COMPARE_RUN ?= $(ECO1_CHANNEL_RUN) in $(ECO1_TOP_RUN)
ECO1_CHECK_MARKS = $(ECO1_CHECK_OUT)/marks

# the scripts below run from a scratch folder or from the checkout, so
# every path is made absolute first
eco1_out = $(abspath $(ECO1_CHECK_OUT))
eco1_top = $(abspath $(ECO1_RESULTS))
eco1_signoff = $(abspath $(ECO1_SIGNOFF))
eco1_channel = $(abspath $(ECO1_CHANNEL_RESULTS))
eco1_views = $(abspath $(ECO1_CHANNEL_VIEWS))
eco1_channel_signoff = $(abspath $(ECO1_CHANNEL_SIGNOFF))
eco1_corners = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
eco1_database = 6_final.odb 6_final.spef 6_final.slow.spef 6_final.fast.spef

# release 1.0's check and hand-off folders are never written
eco1_guard = test -n "$(strip $(ECO1_CHECK_OUT))" || { echo "$@: FAIL ECO1_CHECK_OUT is empty"; exit 1; }; \
  out=$$(realpath -m $(eco1_out)); \
  for kept in $(CURDIR)/build/checks $(CURDIR)/build/handoff; do \
    case "$$out/" in "$$(realpath -m $$kept)"/*) echo "$@: FAIL ECO1_CHECK_OUT $$out is release 1.0's $$kept"; exit 1;; esac; \
  done

# a missing or empty input fails the target before its script runs, since
# several scripts fall back to an earlier stage or to estimated parasitics
eco1_need = for file in $(1); do test -s $$file || { echo "$@: FAIL missing $$file"; exit 1; }; done

# check_xprop.py and check_scan.py take designs/, rtl/ and tb/ from the
# working folder, so they run in a scratch folder whose design file is the
# revision's and whose build/eco1/rtl and tb are the patched copies
eco1_tree = rm -rf $(1) && mkdir -p $(1)/designs $(1)/build/eco1 && \
  cp $(ECO1_DESIGN) $(1)/designs/ccp_top.json && \
  ln -s $(abspath $(ECO1_RTL)) $(1)/build/eco1/rtl && ln -s $(abspath $(ECO1_TB)) $(1)/tb

.PHONY: eco1-checks eco1-check-xprop eco1-check-hold-area eco1-check-clocks eco1-check-flat-timing \
  eco1-check-scan eco1-check-constraints eco1-hold-report eco1-compare-views

# the checks that read the ECO database alone, and those that read the
# sign-off run's netlist and extraction (make signoff runs the first beside
# that sign-off run, the second after it)
ECO1_DATABASE_CHECKS = eco1-check-xprop eco1-check-constraints eco1-check-hold-area eco1-check-scan \
  eco1-check-clocks eco1-hold-report
ECO1_SIGNOFF_CHECKS = eco1-check-flat-timing eco1-compare-views
ECO1_CHECKS = $(ECO1_DATABASE_CHECKS) $(ECO1_SIGNOFF_CHECKS)

# one check at a time, so that one timing session (at most four threads)
# runs at once and the comparison reads this run's flat sessions; a failed
# check leaves a mark, the rest go on, and the target fails at the end
eco1_run_checks = @$(eco1_guard); \
  rm -rf $(ECO1_CHECK_MARKS)/$(1); \
  $(MAKE) -j1 SIGNOFF_MARKS=$(abspath $(ECO1_CHECK_MARKS))/$(1) $(addprefix marked-,$(2)); \
  test -d $(ECO1_CHECK_MARKS)/$(1) || { echo "make $@: no marks folder $(ECO1_CHECK_MARKS)/$(1)"; exit 1; }; \
  if [ -n "$$(ls $(ECO1_CHECK_MARKS)/$(1))" ]; then echo "make $@: failed: $$(ls $(ECO1_CHECK_MARKS)/$(1) | tr '\n' ' ')"; exit 1; fi; \
  echo "make $@: every check passed"

.PHONY: eco1-checks-database eco1-checks-signoff
eco1-checks:
	$(call eco1_run_checks,all,$(ECO1_CHECKS))

eco1-checks-database:
	$(call eco1_run_checks,database,$(ECO1_DATABASE_CHECKS))

eco1-checks-signoff:
	$(call eco1_run_checks,signoff,$(ECO1_SIGNOFF_CHECKS))

eco1-check-xprop:
	@$(eco1_guard)
	rm -rf $(eco1_out)/xprop $(eco1_out)/xprop.log
	@$(call eco1_need,$(ECO1_DESIGN) $(ECO1_TB)/ccp_top_xprop_tb.sv)
	$(call eco1_tree,$(eco1_out)/xprop/sources)
	set -o pipefail; cd $(eco1_out)/xprop/sources && \
	  python3 $(CURDIR)/scripts/check_xprop.py ccp_top --out $(eco1_out)/xprop 2>&1 | tee $(eco1_out)/xprop.log

# the constraints that the revision's sign-off configuration reads
eco1-check-constraints:
	@$(eco1_guard)
	rm -f $(eco1_out)/constraints.log
	@$(call eco1_need,$(ECO1_SIGNOFF_CONFIG))
	mkdir -p $(eco1_out)
	grep -h '^sdc = ' $(ECO1_SIGNOFF_CONFIG) | sort | \
	  diff - <(printf 'sdc = ["constraints/ccp_top.func.sdc"]\nsdc = ["constraints/ccp_top.shift.sdc"]\n') || \
	  { echo "$@: FAIL $(ECO1_SIGNOFF_CONFIG) reads other constraints than constraints/ccp_top.func.sdc and .shift.sdc"; exit 1; }
	set -o pipefail; python3 scripts/check_constraints.py 2>&1 | tee $(eco1_out)/constraints.log

eco1-check-hold-area:
	@$(eco1_guard)
	rm -f $(eco1_out)/hold_area.log
	@$(call eco1_need,$(eco1_channel)/6_final.odb $(eco1_top)/6_final.odb)
	mkdir -p $(eco1_out)
	set -o pipefail; openroad -exit -no_init -no_splash -threads 1 -python scripts/check_hold_area.py \
	  ccp_channel=$(eco1_channel)/6_final.odb ccp_top=$(eco1_top)/6_final.odb 2>&1 | tee $(eco1_out)/hold_area.log

eco1-check-scan:
	@$(eco1_guard)
	rm -rf $(eco1_out)/scan_top $(eco1_out)/scan_top.log
	@$(call eco1_need,$(eco1_channel)/6_final.odb $(eco1_top)/6_final.odb $(ECO1_TB)/ccp_top_scan_tb.sv)
	$(call eco1_tree,$(eco1_out)/scan_top/sources)
	set -o pipefail; cd $(eco1_out)/scan_top/sources && \
	  python3 $(CURDIR)/scripts/check_scan.py ccp_top --channel $(eco1_channel) --top $(eco1_top) \
	  --out $(eco1_out)/scan_top 2>&1 | tee $(eco1_out)/scan_top.log

eco1-check-clocks:
	@$(eco1_guard)
	rm -rf $(eco1_out)/clocks $(eco1_out)/clocks.log
	@$(call eco1_need,$(addprefix $(eco1_channel)/,$(eco1_database)) $(addprefix $(eco1_top)/,$(eco1_database)) \
	  $(foreach corner,slow typ fast,$(eco1_views)/ccp_channel_$(corner).lib))
	mkdir -p $(eco1_out)
	set -o pipefail; python3 scripts/check_clocks.py --channel $(eco1_channel)/6_final.odb \
	  --top $(eco1_top)/6_final.odb --views $(eco1_views) --out $(eco1_out)/clocks 2>&1 | tee $(eco1_out)/clocks.log

eco1-hold-report:
	@$(eco1_guard)
	rm -rf $(eco1_out)/hold_report $(eco1_out)/hold_report.log
	@$(call eco1_need,$(addprefix $(eco1_channel)/,$(eco1_database)) $(addprefix $(eco1_top)/,$(eco1_database)))
	mkdir -p $(eco1_out)
	set -o pipefail; python3 scripts/hold_report.py --channel $(eco1_channel) --top $(eco1_top) \
	  --views $(eco1_views) --out $(eco1_out)/hold_report 2>&1 | tee $(eco1_out)/hold_report.log

eco1-check-flat-timing:
	@$(eco1_guard)
	rm -rf $(eco1_out)/flat $(eco1_out)/flat.log
	@$(call eco1_need,$(eco1_channel_signoff)/layout/final.v $(eco1_signoff)/layout/final.v \
	  $(foreach corner,$(eco1_corners),$(eco1_channel_signoff)/parasitics/$(corner).spef $(eco1_signoff)/parasitics/$(corner).spef) \
	  $(foreach corner,slow typ fast,$(eco1_views)/ccp_channel_$(corner).lib))
	mkdir -p $(eco1_out)
	set -o pipefail; python3 scripts/check_flat_timing.py \
	  --channel-netlist $(eco1_channel_signoff)/layout/final.v --channel-spef $(eco1_channel_signoff)/parasitics \
	  --top-netlist $(eco1_signoff)/layout/final.v --top-spef $(eco1_signoff)/parasitics \
	  --views $(eco1_views) --out $(eco1_out)/flat 2>&1 | tee $(eco1_out)/flat.log

# the revision's sign-off timing on the channel views against the flat
# sessions of eco1-check-flat-timing, which must have run first
eco1-compare-views:
	@$(eco1_guard)
	rm -f $(eco1_out)/compare_views.rst $(eco1_out)/compare_views.log
	@$(call eco1_need,$(eco1_signoff)/report.json \
	  $(foreach mode,func shift,$(foreach corner,slow typ fast,$(eco1_out)/flat/flat_$(mode)_$(corner).log)))
	set -o pipefail; python3 scripts/compare_views.py --signoff $(eco1_signoff) --flat $(eco1_out)/flat \
	  --run "$(ECO1_COMPARE_RUN)" --design ccp_top_eco1 --out $(eco1_out)/compare_views.rst 2>&1 | tee $(eco1_out)/compare_views.log

# the strict antenna check (flow/checks.mk) on the ECO's GDS; not part of
# eco1-checks, which make signoff runs
.PHONY: eco1-check-antenna
eco1-check-antenna:
	@$(eco1_guard)
	@$(call eco1_need,$(eco1_top)/6_final.gds)
	$(PYTHON_EXE) scripts/check_antenna.py --gds $(eco1_top)/6_final.gds --top ccp_top \
	  --name ccp_top_eco1 --threads $(ANTENNA_THREADS) --out $(eco1_out)/antenna
