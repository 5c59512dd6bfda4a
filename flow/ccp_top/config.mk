export DESIGN_NAME = ccp_top
export DESIGN_NICKNAME = ccp_top
export PLATFORM = ihp-sg13g2

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# hardened channel views, from the channel flow
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/ccp_channel/views
export CHANNEL_LIB_DIR ?= $(CHANNEL_VIEWS)
CHANNEL_LEF = $(CHANNEL_VIEWS)/ccp_channel.lef

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# synthesis: the top's RTL with a port-only channel, other modules found by name in rtl/
TOP_RTL ?= $(PROJECT_ROOT)/rtl/ccp_top.sv
export VERILOG_FILES = $(TOP_RTL) $(WORK_HOME)/ccp_channel_stub.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = -y $(PROJECT_ROOT)/rtl --libext .sv
export SYNTH_BLACKBOXES = ccp_channel
export TOP_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/ccp_top.func.sdc
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc
export SDC_FILE ?= $(TOP_FLOW_SDC)
# each corner's capacitance and the via resistance as sign-off reads them, and
# clock wires on the upper metals, where the routed tree runs (rc.tcl)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/rc.tcl
export CCP_CLOCK_WIRE = upper
export ABC_CLOCK_PERIOD_IN_PS = 7519
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1

# views of the macros and the channel
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(macro).lef) $(CHANNEL_LEF)
export ADDITIONAL_GDS = $(foreach macro,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(macro).gds) \
                        $(wildcard $(CHANNEL_VIEWS)/ccp_channel.gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
                              $(CHANNEL_LIB_DIR)/ccp_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
                              $(CHANNEL_LIB_DIR)/ccp_channel_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib) \
                             $(CHANNEL_LIB_DIR)/ccp_channel_typ.lib
# the flow repairs at the slow corner alone; with the fast corner loaded too,
# the divided ctl_clk would take slow latencies at the fast corner, so hold
# is repaired corner by corner in sessions of its own (hold.tcl)
export CORNERS = slow
export LIB_FILES = $(SLOW_LIB_FILES)

# the RTL instantiates its clock gates, so sg13g2_slgcp_1 leaves the list
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# floorplan: L-shaped die with the notch at the southeast corner
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(CHANNEL_LEF) die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl $(CHANNEL_LEF) core)
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export LOAD_ADDITIONAL_FILES = 0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
# margins for what routing and extraction add: the routed top missed setup
# by 0.82 ns at a margin of 0 (ccp_top_route3) and by 0.95 ns at 0.1, where
# global route had read +0.15 ns; weak cells on the long wires of the control
# group read 1.6 ns of slew after extraction. Port hold missed by 0.2 ns at a
# hold margin of 0.05.
export SETUP_SLACK_MARGIN = 0.4
# at 0.1 the channels' scan inputs missed hold by up to 0.094 ns at the
# fast corner after routing (ccp_top_route6); at 0.2 by 0.033 ns, but the
# hold cells grew from 4.9% to 11.0% of the standard-cell area, over the 10%
# that the requirements allow (ccp_top_route7). Of the 1,094 endpoints under
# 0.2 ns at the tree stage, most lay between 0.08 and 0.15 ns on paths inside
# the top (drift, relays, counters, bridge; trial on ccp_channel_route6), so
# the margin is 0.1 ns on the whole top and 0.2 ns at the channels' input
# pins alone, in passes of their own (hold.tcl, TOP_CHANNEL_HOLD_MARGIN)
export HOLD_SLACK_MARGIN = 0.1
export TOP_CHANNEL_HOLD_MARGIN = 0.2
# routed parasitics read above the placement and global-route estimates; at
# a slew margin of 40 the register file's read multiplexer drove its long
# wires at 1.0 to 1.2 ns of slew with cells of size 1 and 2, and the
# channels' read-back path into the bridge missed setup by 0.63 ns once
# routed (ccp_top_route5)
export SLEW_MARGIN = 60
export CAP_MARGIN = 40
export TNS_END_PERCENT = 100

# clock tree: CTS_ARGS takes the place of CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE,
# so the kit's fanout limit of 8 is repeated here; clock_split.tcl adds the
# -clk_nets list after it has built the channel spines
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_split.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 250 -repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# the channel's own core_clk insertion, or "lib" to take it from the channel's
# slow view once that view has a clock tree
export CHANNEL_CORE_INSERTION ?= lib

# global route; groute.tcl sources the same hook before the clock tree exists
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# detailed route, fill and the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_antenna.tcl
# plain fill: the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

export NUM_CORES = 4
