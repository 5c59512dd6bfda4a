source [file join [file dirname [info script]] clock_align.tcl]

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# test_mode selects every clock mux and holds the resets, across the whole
# die; under case analysis the repair leaves its net unbuffered (6 ns slew)
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] clock_fanout.tcl]
estimate_parasitics -placement

# setup repair clones a heavy clock buffer like any other driver, and the
# clone then drives registers past the fanout limit; the trees stand as built
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clock_|clkbuf_|clkload|shift_delay_|core_clk_early_mux|core_clk_divider_mux)} [$inst getName]]
      || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_cells [$inst getName]
  }
}
set_dont_touch [get_cells $clock_cells]

repair_timing_helper -setup
source [file join [file dirname [info script]] clock_fanout.tcl]
estimate_parasitics -placement

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
