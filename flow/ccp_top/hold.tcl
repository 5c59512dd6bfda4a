# hold in one corner and one mode a session: with several corners loaded,
# ctl_clk takes the slow corner's latency up to its divider at the fast
# corner as well, and the repair would pad crossing paths that are not short
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_HOLD_IN).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/$::env(TOP_HOLD_OUT).odb
