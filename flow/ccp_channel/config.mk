export CCP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export CHANNEL_FLOW := $(CCP_ROOT)/flow/ccp_channel

export DESIGN_NAME = ccp_channel
export DESIGN_NICKNAME = ccp_channel
export PLATFORM = ihp-sg13g2

# sources
export CHANNEL_FILE_LIST ?= $(CCP_ROOT)/build/ccp_channel/rtl_files.txt
export VERILOG_FILES = $(shell cat $(CHANNEL_FILE_LIST))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CHANNEL_FLOW)/flow.sdc
# each corner's capacitance and the via resistance as sign-off reads them (rc.tcl)
export LAYER_PARASITICS_FILE = $(CCP_ROOT)/flow/rc.tcl
export CHANNEL_FUNC_SDC = $(CCP_ROOT)/constraints/ccp_channel.func.sdc

# libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHANNEL_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(CHANNEL_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# the RTL instantiates every clock gate, so sg13g2_slgcp_1 leaves the list
# while the flow itself never maps to it
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export DONT_USE_CELLS

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7519
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CHANNEL_WIDTH ?= 1110.72
export CHANNEL_HEIGHT ?= 1519.56
export DIE_AREA = 0 0 $(CHANNEL_WIDTH) $(CHANNEL_HEIGHT)
export CORE_AREA = 4.80 3.78 $(shell echo "$(CHANNEL_WIDTH) - 4.80" | bc) $(shell echo "$(CHANNEL_HEIGHT) - 3.78" | bc)
export MAKE_TRACKS = $(CHANNEL_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(CHANNEL_FLOW)/fastroute.tcl
export FOOTPRINT_TCL = $(CHANNEL_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(CHANNEL_FLOW)/blockages.tcl
export PDN_TCL = $(CHANNEL_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(CHANNEL_FLOW)/post_global_place.tcl
# the smoother's box in the east column (smoother_place.tcl): its foot, the
# foot (wave0_foot) or the top (wave0_top) of u_wave0, and its density
export CHANNEL_SMOOTHER_FOOT ?= wave0_foot
export CHANNEL_SMOOTHER_DENSITY ?= 0.27
export POST_DETAIL_PLACE_TCL = $(CHANNEL_FLOW)/place_repair.tcl
# the routed extraction and the max RC corner read slower than the estimates
export SETUP_SLACK_MARGIN = 0.15
# slew and capacitance repaired against 60% of Liberty's limits: at the full
# limits the routed channel had 43 pins over the slew limit and 10 over
# capacitance (ccp_channel_route5), at these 4 and 1 (ccp_channel_route6)
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
export TNS_END_PERCENT = 100

# clock tree
# CTS_ARGS replaces the cluster size and buffer distance, so the fanout limit
# of 8 is repeated here; sg13g2_buf_16 stays out of the tree to save area
export PRE_CTS_TCL = $(CHANNEL_FLOW)/sram_clocks_off.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHANNEL_FLOW)/post_cts.tcl
# at 0.05 the template SRAM's data pins missed hold by up to 0.136 ns after
# routing (ccp_channel_route5); at 0.15 hold is met (ccp_channel_route6)
export HOLD_SLACK_MARGIN = 0.15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW)/global_route.tcl

# detailed route and fill
# decap cells break M1.b beside the routed wires, so plain fill only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
