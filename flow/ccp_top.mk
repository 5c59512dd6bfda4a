TOP_CHANNEL_VIEWS ?= $(CURDIR)/build/ccp_channel/views
TOP_CHANNEL_LIBS ?= $(TOP_CHANNEL_VIEWS)
TOP_RTL ?= $(CURDIR)/rtl/ccp_top.sv
TOP_SDC ?= $(CURDIR)/constraints/ccp_top.func.sdc
TOP_WORK ?= $(CURDIR)/build/ccp_top/flow
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ccp_top/config.mk WORK_HOME=$(TOP_WORK) \
           CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) CHANNEL_LIB_DIR=$(TOP_CHANNEL_LIBS) TOP_RTL=$(TOP_RTL) \
           TOP_FUNC_SDC=$(TOP_SDC) NUM_CORES=8

# until the channel flow writes its GDS, the top's GDS holds an empty ccp_channel
TOP_EMPTY_GDS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
TOP_GDS_ARGS = $(if $(wildcard $(TOP_CHANNEL_VIEWS)/ccp_channel.gds),,GDS_ALLOW_EMPTY='$(TOP_EMPTY_GDS)|ccp_channel')

.PHONY: top-synth top-floorplan top-place top-groute top-pictures top-cts top-cts-tree top-cts-align top-grt top-route top-fill top-final

top-synth:
	mkdir -p $(TOP_WORK)
	tclsh flow/ccp_top/channel_stub.tcl $(TOP_CHANNEL_VIEWS)/ccp_channel.lef $(TOP_WORK)/ccp_channel_stub.sv
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

top-floorplan:
	$(TOP_ORFS) do-floorplan

top-place:
	$(TOP_ORFS) do-place

# the tree and its setup repair at the slow corner, the scan clock aligned
# for shift mode (shift_align.tcl), then hold at the fast corner in func and
# shift, each followed by a pass at the channels' input pins alone with their
# own margin, and at the slow corner in func and shift, each in a session of
# its own (hold.tcl)
TOP_HOLD = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/hold.tcl
# top-cts-align restarts after the tree itself
top-cts: top-cts-tree top-cts-align

top-cts-tree:
	$(TOP_ORFS) do-4_1_cts

top-cts-align:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/shift_align.tcl RUN_LOG_NAME_STEM=4_1_shift_align \
	  CORNERS=slow TOP_SHIFT_SDC=$(CURDIR)/constraints/ccp_top.shift.sdc
	$(TOP_HOLD) RUN_LOG_NAME_STEM=4_2_hold_fast CORNERS=fast TOP_HOLD_IN=4_1_shift_align TOP_HOLD_OUT=4_2_hold_fast \
	  TOP_HOLD_SDC=$(CURDIR)/flow/ccp_top/flow.sdc
	$(TOP_HOLD) RUN_LOG_NAME_STEM=4_2_hold_fast_channel CORNERS=fast TOP_HOLD_IN=4_2_hold_fast \
	  TOP_HOLD_OUT=4_2_hold_fast_channel TOP_HOLD_SDC=$(CURDIR)/flow/ccp_top/flow.sdc TOP_HOLD_CHANNEL_INPUTS=1
	$(TOP_HOLD) RUN_LOG_NAME_STEM=4_3_hold_shift CORNERS=fast TOP_HOLD_IN=4_2_hold_fast_channel \
	  TOP_HOLD_OUT=4_3_hold_shift TOP_HOLD_SDC=$(CURDIR)/constraints/ccp_top.shift.sdc
	$(TOP_HOLD) RUN_LOG_NAME_STEM=4_3_hold_shift_channel CORNERS=fast TOP_HOLD_IN=4_3_hold_shift \
	  TOP_HOLD_OUT=4_3_hold_shift_channel TOP_HOLD_SDC=$(CURDIR)/constraints/ccp_top.shift.sdc TOP_HOLD_CHANNEL_INPUTS=1
	$(TOP_HOLD) RUN_LOG_NAME_STEM=4_4_hold_slow CORNERS=slow TOP_HOLD_IN=4_3_hold_shift_channel TOP_HOLD_OUT=4_4_hold_slow \
	  TOP_HOLD_SDC=$(CURDIR)/flow/ccp_top/flow.sdc
	$(TOP_HOLD) RUN_LOG_NAME_STEM=4_5_hold_shift_slow CORNERS=slow TOP_HOLD_IN=4_4_hold_slow \
	  TOP_HOLD_OUT=4_5_hold_shift_slow TOP_HOLD_SDC=$(CURDIR)/constraints/ccp_top.shift.sdc
	cp $(TOP_RESULTS)/4_5_hold_shift_slow.odb $(TOP_RESULTS)/4_cts.odb

top-grt:
	$(TOP_ORFS) do-grt

top-route:
	$(TOP_ORFS) do-5_2_route

top-fill:
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# the extraction again with each sign-off corner's capacitance (spef_corner.tcl)
top-final:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds $(TOP_GDS_ARGS)
	for corner in slow fast; do \
	  tclsh flow/spef_corner.tcl $(TOP_RESULTS)/6_final.spef $$corner $(TOP_RESULTS)/6_final.$$corner.spef || exit 1; \
	done

# global route of the placed top before the clock tree, for floorplan studies
top-groute:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/groute.tcl RUN_LOG_NAME_STEM=5_1_grt_place

PYTHON_EXE ?= python3
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ccp_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/ccp_top/base
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
  $(TOP_CHANNEL_VIEWS)/ccp_channel.lef

# layout picture of the routed top
.PHONY: top-picture
top-picture:
	$(PYTHON_EXE) flow/ccp_top/picture.py $(TOP_RESULTS)/6_final.def runs/ccp_top_final.png $(TOP_PICTURE_LEFS)
	$(PYTHON_EXE) flow/ccp_top/picture.py $(TOP_RESULTS)/6_final.def runs/ccp_top_spares.png $(TOP_PICTURE_LEFS) \
	  --mark '^spare_' --area 0 1500 6151 1780

top-pictures:
	$(PYTHON_EXE) flow/ccp_top/picture.py $(TOP_RESULTS)/5_1_grt_place.def runs/ccp_top_place.png $(TOP_PICTURE_LEFS)
	$(PYTHON_EXE) flow/ccp_top/picture.py $(TOP_RESULTS)/5_1_grt_place.def runs/ccp_top_congestion.png \
	  $(TOP_PICTURE_LEFS) --heat $(TOP_REPORTS)/5_1_grt_place_congestion.csv
	$(PYTHON_EXE) flow/ccp_top/picture.py $(TOP_RESULTS)/5_1_grt_place.def runs/ccp_top_strip_congestion.png \
	  $(TOP_PICTURE_LEFS) --heat $(TOP_REPORTS)/5_1_grt_place_congestion.csv --area 3300 1250 5880 1650

# report of one stage's database at one corner in one mode
TOP_STAGE ?= 6_final
TOP_CORNER ?= slow
TOP_MODE ?= func
.PHONY: top-timing
top-timing:
	mkdir -p $(CURDIR)/build/ccp_top/reports
	TOP_RESULTS=$(TOP_RESULTS) TOP_STAGE=$(TOP_STAGE) TOP_CORNER=$(TOP_CORNER) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
	  TOP_SDC=$(CURDIR)/constraints/ccp_top.$(TOP_MODE).sdc \
	  openroad -exit -no_init flow/ccp_top/timing_report.tcl \
	  > $(CURDIR)/build/ccp_top/reports/$(TOP_STAGE)_$(TOP_MODE)_$(TOP_CORNER).rpt

# the shift-mode alignment (shift_measure.tcl) and the func arrivals of the
# top's core_clk leaf groups against the channels' registers
# (clock_measure.tcl) measured on the first route with extracted parasitics;
# the delay-cell swaps and the lifts go into the tree's database
# (shift_swaps.tcl), and global and detailed route run again
.PHONY: top-shift-measure
top-shift-measure:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/shift_measure.tcl RUN_LOG_NAME_STEM=5_4_shift_measure \
	  CORNERS=slow TOP_SHIFT_SDC=$(CURDIR)/constraints/ccp_top.shift.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/clock_measure.tcl RUN_LOG_NAME_STEM=5_4_clock_measure \
	  CORNERS=slow
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/setup_measure.tcl RUN_LOG_NAME_STEM=5_4_setup_measure \
	  CORNERS=slow
	for corner in fast slow; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_ports.tcl RUN_LOG_NAME_STEM=5_4_shift_ports_$$corner \
	    CORNERS=$$corner SHIFT_PORTS_CORNER=$$corner SHIFT_PORTS_MARGIN=0.1 SHIFT_PORTS_DB=$(TOP_RESULTS)/5_3_fillcell.odb \
	    SHIFT_PORTS_REGISTERS=1 \
	    SHIFT_PORTS_SDC=$(CURDIR)/constraints/ccp_top.shift.sdc SHIFT_PORTS_OUT=$(TOP_RESULTS)/5_4_shift_ports.$$corner.tcl || exit 1; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/shift_swaps.tcl RUN_LOG_NAME_STEM=5_4_shift_swaps \
	  CORNERS=slow
