source $::env(CHANNEL_FLOW)/clock_report.tcl

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
source $::env(CHANNEL_FLOW)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(CHANNEL_FLOW)/sram_clocks_on.tcl
# spare registers join the nearest leaf net of the built tree
spare::clocks_on
estimate_parasitics -placement
report_channel_clocks
report_tns
report_wns
report_worst_slack -min

# setup and hold at both corners
repair_timing_helper
source $::env(CHANNEL_FLOW)/../rebuffer_chains.tcl
if {[ccp_rebuffer::remove_chains [ord::get_db_block]] > 0} {
  estimate_parasitics -placement
  ccp_rebuffer::repair $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_channel_clocks
report_tns
report_wns
report_worst_slack -min
