HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS = slow typ fast
HANDOFF_THREADS ?= 2

# databases named in the manifest
CHANNEL_RUN ?= release-2.0
TOP_RUN ?= release-2.0
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)

.PHONY: channel-handoff top-handoff handoff-manifest compare-views

views: handoff-manifest

# layout, abstract and timing views from the channel's views folder, netlist,
# SPEF of each corner from the nominal extraction, constraints of both modes
CHANNEL_HANDOFF = $(HANDOFF)/ccp_channel
channel-handoff:
	rm -rf $(CHANNEL_HANDOFF)
	mkdir -p $(CHANNEL_HANDOFF)
	cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_HANDOFF)/ccp_channel.gds
	cp $(CHANNEL_RESULTS)/6_final.v $(CHANNEL_HANDOFF)/ccp_channel.v
	cp $(CHANNEL_VIEWS)/ccp_channel.lef $(CHANNEL_HANDOFF)/ccp_channel.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(CHANNEL_VIEWS)/ccp_channel_$$corner.lib $(CHANNEL_HANDOFF)/ccp_channel_$$corner.lib || exit 1; \
	  tclsh flow/spef_corner.tcl $(CHANNEL_RESULTS)/6_final.spef $$corner $(CHANNEL_HANDOFF)/ccp_channel_$$corner.spef || exit 1; \
	done
	cp constraints/ccp_channel.func.sdc constraints/ccp_channel.shift.sdc $(CHANNEL_HANDOFF)/

# the top's abstract and timing views are written here, one corner a session.
# timing_view.tcl falls back to the nominal SPEF when a corner's copy is
# missing, which would give the slow and fast views typical wires, so the
# copies of top-final must be there
TOP_HANDOFF = $(HANDOFF)/ccp_top
top-handoff:
	for corner in slow fast; do \
	  test -s $(HANDOFF_TOP_RESULTS)/6_final.$$corner.spef || { echo "top-handoff: no $(HANDOFF_TOP_RESULTS)/6_final.$$corner.spef (make top-final)"; exit 1; }; \
	done
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF) $(HANDOFF_LOGS)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/ccp_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/ccp_top.v
	for corner in $(HANDOFF_CORNERS); do \
	  tclsh flow/spef_corner.tcl $(HANDOFF_TOP_RESULTS)/6_final.spef $$corner $(TOP_HANDOFF)/ccp_top_$$corner.spef || exit 1; \
	done
	cp constraints/ccp_top.func.sdc constraints/ccp_top.shift.sdc $(TOP_HANDOFF)/
	echo "read_db $(HANDOFF_TOP_RESULTS)/6_final.odb; write_abstract_lef $(TOP_HANDOFF)/ccp_top.lef" > $(HANDOFF_LOGS)/ccp_top_abstract.tcl
	openroad -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_LOGS)/ccp_top_abstract.tcl \
	  > $(HANDOFF_LOGS)/ccp_top_abstract.log 2>&1 || (cat $(HANDOFF_LOGS)/ccp_top_abstract.log; exit 1)
	for corner in $(HANDOFF_CORNERS); do \
	  TOP_RESULTS=$(HANDOFF_TOP_RESULTS) TOP_VIEWS=$(TOP_HANDOFF) TOP_VIEW_CORNER=$$corner CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
	    TOP_FUNC_SDC=$(TOP_SDC) openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/ccp_top/timing_view.tcl \
	    > $(HANDOFF_LOGS)/ccp_top_timing_view_$$corner.log 2>&1 || (cat $(HANDOFF_LOGS)/ccp_top_timing_view_$$corner.log; exit 1) || exit 1; \
	done

# the hold report beside the views is the one of the same two databases
handoff-manifest: channel-handoff top-handoff
	python3 scripts/handoff_manifest.py $(HANDOFF) --run ccp_channel=$(CHANNEL_RUN) --run ccp_top=$(TOP_RUN) \
	  --out $(HANDOFF)/manifest.csv
	rm -f $(HANDOFF)/hold_report.csv $(HANDOFF)/hold_report.rst
	if [ -s $(HOLD_REPORT_OUT)/hold_report.rst ]; then \
	  cp $(HOLD_REPORT_OUT)/hold_report.csv $(HOLD_REPORT_OUT)/hold_report.rst $(HANDOFF)/; \
	else \
	  echo "views: no hold report of $(TOP_RUN) yet (make hold-report)"; \
	fi

# the top's sign-off timing on the channel views against the flat run of check-flat-timing
COMPARE_SIGNOFF ?= $(CURDIR)/build/signoff/ccp_top
COMPARE_FLAT ?= $(CURDIR)/build/checks/flat
COMPARE_OUT ?= $(CURDIR)/build/checks/compare_views.rst
COMPARE_RUN ?= release-2.0
compare-views:
	python3 scripts/compare_views.py --signoff $(COMPARE_SIGNOFF) --flat $(COMPARE_FLAT) \
	  --run "$(COMPARE_RUN)" --out $(COMPARE_OUT)
