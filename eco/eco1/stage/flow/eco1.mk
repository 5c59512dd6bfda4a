# ECO 1 on release 1.0's routed top (revision 1.1): the identifier and the
# readout-full status bit. Release 1.0's sources stay as they are; the patches
# under eco/eco1 are applied to a copy in build/eco1.
ECO1_DIR = $(CURDIR)/eco/eco1
ECO1_BUILD = $(CURDIR)/build/eco1
ECO1_RTL = $(ECO1_BUILD)/rtl
ECO1_TB = $(ECO1_BUILD)/tb
ECO1_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/ccp_top/eco1
ECO1_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/ccp_top/eco1
ECO1_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/ccp_top/eco1
ECO1_START = $(TOP_RESULTS)/6_final.odb

.PHONY: eco1-sources

# patched copies of rtl/ and tb/
eco1-sources:
	rm -rf $(ECO1_RTL) $(ECO1_TB)
	mkdir -p $(ECO1_BUILD)
	cp -r rtl tb $(ECO1_BUILD)/
	patch -d $(ECO1_BUILD) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/rtl.patch
	if [ -s $(ECO1_DIR)/tb.patch ]; then patch -d $(ECO1_BUILD) -p1 --no-backup-if-mismatch < $(ECO1_DIR)/tb.patch; fi

ECO1_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ccp_top/config.mk WORK_HOME=$(TOP_WORK) \
  FLOW_VARIANT=eco1 CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) CHANNEL_LIB_DIR=$(TOP_CHANNEL_LIBS) \
  TOP_FUNC_SDC=$(TOP_SDC) NUM_CORES=4

.PHONY: top-eco1-synth

# the patched RTL with the top's own synthesis settings; this netlist is the
# sign-off's files.synth
top-eco1-synth: eco1-sources
	mkdir -p $(TOP_WORK)
	tclsh flow/ccp_top/channel_stub.tcl $(TOP_CHANNEL_VIEWS)/ccp_channel.lef $(TOP_WORK)/ccp_channel_stub.sv
	$(ECO1_ORFS) TOP_RTL=$(ECO1_RTL)/ccp_top.sv SYNTH_SLANG_ARGS="-y $(ECO1_RTL) --libext .sv" \
	  do-yosys-canonicalize do-yosys do-1_synth

.PHONY: top-eco1 top-eco1-patch top-eco1-route top-eco1-final

# release 1.0's routed top first, when it is absent
top-eco1:
	test -s $(ECO1_START) || $(MAKE) channel-build top-build
	$(MAKE) top-eco1-synth
	$(MAKE) top-eco1-patch
	$(MAKE) top-eco1-route
	$(MAKE) top-eco1-final

# the netlist change: the new cones against release 1.0's synthesized and routed netlists
top-eco1-patch:
	openroad -exit -no_init -no_splash -threads 1 -python flow/ccp_top/eco_cones.py \
	  $(TOP_RESULTS)/1_synth.odb $(ECO1_RESULTS)/1_synth.odb $(ECO1_START) \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ECO1_RESULTS)/eco1_patch.tcl eco1_

# the new cones' setup margin on placement estimates: the flow's own margin
# for what routing and extraction add (flow/ccp_top/config.mk)
ECO1_SETUP_MARGIN ?= 0.4

# input pins that get an antenna diode beside them (flow/ccp_top/eco.tcl)
ECO1_DIODE_PINS ?= hold3728/A

top-eco1-route:
	cp $(ECO1_START) $(ECO1_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ccp_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	  ECO_PATCH=$(ECO1_RESULTS)/eco1_patch.tcl ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	  ECO_DIODE_PINS='$(ECO1_DIODE_PINS)'
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc

# the final report, GDS and each corner's extraction, as for release 1.0
top-eco1-final:
	$(ECO1_ORFS) do-6_report
	$(ECO1_ORFS) do-gds $(TOP_GDS_ARGS)
	for corner in slow fast; do \
	  tclsh flow/spef_corner.tcl $(ECO1_RESULTS)/6_final.spef $$corner $(ECO1_RESULTS)/6_final.$$corner.spef || exit 1; \
	done

# layout pictures of the ECO top: the whole die, and the strip from the
# register file to the readout FIFO's write side, with the ECO's cells marked
.PHONY: top-eco1-pictures
top-eco1-pictures:
	$(PYTHON_EXE) flow/ccp_top/picture.py $(ECO1_RESULTS)/6_final.def runs/ccp_top_eco1.png $(TOP_PICTURE_LEFS) \
	  --mark 'eco1_'
	$(PYTHON_EXE) flow/ccp_top/picture.py $(ECO1_RESULTS)/6_final.def runs/ccp_top_eco1_strip.png $(TOP_PICTURE_LEFS) \
	  --mark 'eco1_' --area 0 1250 5880 1900
