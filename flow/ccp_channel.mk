CHANNEL_BUILD = $(CURDIR)/build/ccp_channel
CHANNEL_WORK ?= $(CHANNEL_BUILD)/flow
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/ihp-sg13g2/ccp_channel/base
CHANNEL_VIEWS = $(CHANNEL_BUILD)/views
CHANNEL_CONFIG = $(CURDIR)/flow/ccp_channel/config.mk
CHANNEL_RTL_DIRS ?= rtl
# threads of each stage, pinned, since placement and routing repeat exactly
# only at a fixed thread count: synthesis and floorplan on 8, placement,
# tree and global route on 4, detailed route and the final step on 12 (6 up
# to revision 2.0's trial build; the channel builds alone, ahead of the top)
CHANNEL_CORES = 8
CHANNEL_PLACE_CORES = 4
CHANNEL_ROUTE_CORES = 12

CHANNEL_ORFS_AT = mkdir -p $(CHANNEL_WORK) && $(MAKE) -C $(CHANNEL_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHANNEL_CONFIG) WORK_HOME=$(CHANNEL_WORK) NUM_CORES=$(1)
CHANNEL_ORFS = $(call CHANNEL_ORFS_AT,$(CHANNEL_CORES))
CHANNEL_ORFS_PLACE = $(call CHANNEL_ORFS_AT,$(CHANNEL_PLACE_CORES))
CHANNEL_ORFS_ROUTE = $(call CHANNEL_ORFS_AT,$(CHANNEL_ROUTE_CORES))

CHANNEL_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHANNEL_KIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CHANNEL_SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(CHANNEL_SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: channel-files channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route \
  channel-eco channel-final channel-abstract channel-views channel-timing channel-check-floorplan

# the channel's file list follows its hierarchy, so the top's files never enter it
channel-files:
	mkdir -p $(CHANNEL_BUILD)
	CHANNEL_RTL_DIRS="$(CHANNEL_RTL_DIRS)" CHANNEL_KIT_LIBS="$(CHANNEL_KIT_LIBS)" \
	  CHANNEL_FILE_LIST=$(CHANNEL_BUILD)/rtl_files.txt \
	  yosys -q -l $(CHANNEL_BUILD)/rtl_files.log -c flow/ccp_channel/rtl_files.tcl

channel-synth: channel-files
	$(CHANNEL_ORFS) clean_synth
	$(CHANNEL_ORFS) synth

channel-floorplan:
	$(CHANNEL_ORFS) do-floorplan

channel-place:
	$(CHANNEL_ORFS_PLACE) do-place

# the tree and its func repair, then shift-mode hold in a session of its own,
# since one session holds the constraints of one mode
channel-cts:
	$(CHANNEL_ORFS_PLACE) do-4_1_cts
	$(CHANNEL_ORFS_PLACE) run RUN_SCRIPT=$(CURDIR)/flow/ccp_channel/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
	  CHANNEL_SHIFT_SDC=$(CURDIR)/constraints/ccp_channel.shift.sdc
	cp $(CHANNEL_RESULTS)/4_2_shift_hold.odb $(CHANNEL_RESULTS)/4_cts.odb

# the repair at global route sizes, swaps and clones but adds no buffer:
# rebuffer chains cannot be removed there, since remove_buffers on the
# routed database stopped with signal 11 (GlobalRouter::removeNet)
channel-grt:
	export SETUP_MOVE_SEQUENCE=unbuffer,sizeup,swap,clone; $(CHANNEL_ORFS_PLACE) do-5_1_grt

channel-route:
	$(CHANNEL_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# setup and hold repair on the routed database with extracted parasitics,
# from the filled route so that the stage can run again. The stage routes
# every signal wire again after the repair, which cost the worst path up to
# 0.32 ns against the repaired wires: at a margin of 0.2 ns the third clean
# build of revision 2.0 repaired to +0.212 and routed to -0.109 ns; at 0.5
# the same database repaired to +0.451 and routed to +0.076
# (ccp_channel_eco_margin1)
CHANNEL_ECO_SETUP_MARGIN ?= 0.5
CHANNEL_ECO_HOLD_MARGIN ?= 0.0
CHANNEL_ECO_GATE_BALANCE ?= 1
channel-eco:
	for corner in fast slow; do \
	  $(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_ports.tcl RUN_LOG_NAME_STEM=5_4_shift_ports_$$corner \
	    CORNERS=$$corner SHIFT_PORTS_CORNER=$$corner SHIFT_PORTS_MARGIN=0.1 SHIFT_PORTS_DB=$(CHANNEL_RESULTS)/5_3_fillcell.odb \
	    SHIFT_PORTS_SDC=$(CURDIR)/constraints/ccp_channel.shift.sdc SHIFT_PORTS_OUT=$(CHANNEL_RESULTS)/5_4_shift_ports.$$corner.tcl || exit 1; \
	done
	$(CHANNEL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_channel/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  CHANNEL_ECO_SETUP_MARGIN=$(CHANNEL_ECO_SETUP_MARGIN) CHANNEL_ECO_HOLD_MARGIN=$(CHANNEL_ECO_HOLD_MARGIN) \
	  CHANNEL_ECO_GATE_BALANCE=$(CHANNEL_ECO_GATE_BALANCE)
	cp $(CHANNEL_RESULTS)/5_4_eco.odb $(CHANNEL_RESULTS)/5_route.odb

# the extraction again with each sign-off corner's capacitance (spef_corner.tcl)
channel-final:
	$(CHANNEL_ORFS_ROUTE) do-finish
	$(CHANNEL_ORFS_ROUTE) do-gds
	for corner in slow fast; do \
	  tclsh flow/spef_corner.tcl $(CHANNEL_RESULTS)/6_final.spef $$corner $(CHANNEL_RESULTS)/6_final.$$corner.spef || exit 1; \
	done

# the abstract comes from the latest database, so the top can start from
# the floorplan and follow the channel stage by stage
channel-abstract:
	mkdir -p $(CHANNEL_VIEWS)
	CHANNEL_RESULTS=$(CHANNEL_RESULTS) CHANNEL_VIEWS=$(CHANNEL_VIEWS) \
	  openroad -exit -no_init -threads $(CHANNEL_CORES) flow/ccp_channel/abstract.tcl \
	  > $(CHANNEL_VIEWS)/abstract.log 2>&1 || (cat $(CHANNEL_VIEWS)/abstract.log; exit 1)

# one corner per session, so that no view takes another corner's arcs; the
# top streams the channel's GDS from the views once the channel has one
channel-views: channel-abstract
	if [ -f $(CHANNEL_RESULTS)/6_final.gds ]; then cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/ccp_channel.gds; fi
	for corner in slow typ fast; do \
	  CHANNEL_RESULTS=$(CHANNEL_RESULTS) CHANNEL_VIEWS=$(CHANNEL_VIEWS) CHANNEL_VIEW_CORNER=$$corner \
	    CHANNEL_FUNC_SDC=$(CURDIR)/constraints/ccp_channel.func.sdc \
	    openroad -exit -no_init -threads $(CHANNEL_CORES) flow/ccp_channel/timing_view.tcl \
	    > $(CHANNEL_VIEWS)/timing_view_$$corner.log 2>&1 || (cat $(CHANNEL_VIEWS)/timing_view_$$corner.log; exit 1) || exit 1; \
	done

# report of one stage's database at one corner in one mode
CHANNEL_STAGE ?= 3_place
CHANNEL_CORNER ?= slow
CHANNEL_MODE ?= func
channel-timing:
	mkdir -p $(CHANNEL_BUILD)/reports
	CHANNEL_RESULTS=$(CHANNEL_RESULTS) CHANNEL_STAGE=$(CHANNEL_STAGE) CHANNEL_CORNER=$(CHANNEL_CORNER) \
	  CHANNEL_MODE=$(CHANNEL_MODE) CHANNEL_SDC=$(CURDIR)/constraints/ccp_channel.$(CHANNEL_MODE).sdc \
	  openroad -exit -no_init -threads $(CHANNEL_CORES) flow/ccp_channel/timing_report.tcl \
	  > $(CHANNEL_BUILD)/reports/$(CHANNEL_STAGE)_$(CHANNEL_MODE)_$(CHANNEL_CORNER).rpt

CHANNEL_CHECK_STAGE ?= 3_place
channel-check-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py $(CHANNEL_RESULTS)/$(CHANNEL_CHECK_STAGE).odb

# layout picture of the routed channel, drawn in klayout from its DEF
PYTHON_EXE ?= python3
CHANNEL_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(CHANNEL_SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CHANNEL_SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
.PHONY: channel-picture
channel-picture:
	$(PYTHON_EXE) flow/ccp_top/picture.py $(CHANNEL_RESULTS)/6_final.def runs/ccp_channel_final.png $(CHANNEL_PICTURE_LEFS)
	$(PYTHON_EXE) flow/ccp_top/picture.py $(CHANNEL_RESULTS)/6_final.def runs/ccp_channel_spares.png $(CHANNEL_PICTURE_LEFS) \
	  --mark '^spare_'
