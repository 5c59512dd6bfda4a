set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set scope $::env(FLAT_SCOPE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one corner in this session
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
                RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${master}_$sram_suffix.lib
}

# netlists and parasitics
if {$scope eq "ccp_channel"} {
  read_verilog $::env(FLAT_CHANNEL_NETLIST)
  link_design ccp_channel
  read_spef $::env(FLAT_CHANNEL_SPEF)
} elseif {$scope eq "ccp_top"} {
  read_liberty $::env(FLAT_CHANNEL_VIEW)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design ccp_top
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  read_verilog $::env(FLAT_CHANNEL_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design ccp_top
  foreach instance {u_ch0 u_ch1 u_ch2 u_ch3} {
    read_spef -path $instance $::env(FLAT_CHANNEL_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}
report_parasitic_annotation

set design [expr {$scope eq "ccp_channel" ? "ccp_channel" : "ccp_top"}]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/$design.$mode.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts [format "flat setup %.4f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts [format "flat hold %.4f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts "flat done"
