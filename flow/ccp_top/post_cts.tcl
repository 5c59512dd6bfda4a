source [file join [file dirname [info script]] clock_align.tcl]

# port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
