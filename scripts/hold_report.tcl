set level $::env(HOLD_LEVEL)

# one corner in this session
foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
if {[[ord::get_db_block] getName] ne $level} {
  error "hold_report: $::env(HOLD_ODB) holds [[ord::get_db_block] getName], not $level"
}

# the port budgets count from the registers' mean arrival, so the
# parasitics come before the constraints
read_spef $::env(HOLD_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_tns -min

# path ends are freed by the next report, so their properties are read first
puts [format "hold_report slack %.4f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts [format "hold_report tns %.4f" [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
puts "hold_report violations [sta::endpoint_violation_count min]"
set worst [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
puts "hold_report endpoint [get_full_name [get_property $worst endpoint]]"

# hold at the adc port registers, counted from the adc_data pins
if {$level eq "ccp_channel"} {
  set port_path [lindex [find_timing_paths -path_delay min -from [get_ports {adc_data[*]}] -sort_by_slack] 0]
  if {$port_path eq ""} {
    error "hold_report: no hold path from adc_data"
  }
  puts "hold_report port_slack [get_property $port_path slack]"
  report_checks -path_delay min -from [get_ports {adc_data[*]}] -digits 3
}
puts "hold_report done"
