# hold in one corner and one mode a session: with several corners loaded,
# ctl_clk takes the slow corner's latency up to its divider at the fast
# corner as well, and the repair would pad crossing paths that are not short
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_HOLD_IN).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_HOLD_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)
# a pass for the channels' input pins alone sets every other hold endpoint
# aside and takes the channel margin
set margin $::env(HOLD_SLACK_MARGIN)
if {[info exists ::env(TOP_HOLD_CHANNEL_INPUTS)] && $::env(TOP_HOLD_CHANNEL_INPUTS)} {
  set_false_path -hold -to [all_registers -data_pins]
  set_false_path -hold -to [all_registers -async_pins]
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name=~RM_IHPSG13_*"] -filter "direction==input"]
  set margin $::env(TOP_CHANNEL_HOLD_MARGIN)
  utl::info FLW 41 "hold at the channels' input pins alone, margin $margin ns"
}
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end

repair_timing -hold -hold_margin $margin -verbose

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
