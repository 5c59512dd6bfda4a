set results $::env(CHANNEL_RESULTS)
set stem $::env(CHANNEL_STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# slow corner only
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_slow_1p08V_125C.lib
}
read_db $results/$stem.odb
source $platform/setRC.tcl
estimate_parasitics -placement

# after the tree the port budgets count from the mean arrival of the registers
if {[string index $stem 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHANNEL_FUNC_SDC)
estimate_parasitics -placement
if {[string index $stem 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# groups by launch and capture clock
group_path -name core_clk -from [get_clocks core_clk] -to [get_clocks core_clk]
group_path -name adc_dclk -from [get_clocks adc_dclk] -to [get_clocks adc_dclk]
group_path -name adc_to_core -from [get_clocks adc_dclk] -to [get_clocks core_clk]
group_path -name core_to_adc -from [get_clocks core_clk] -to [get_clocks adc_dclk]

foreach group {core_clk adc_dclk adc_to_core core_to_adc} {
  puts "group $group"
  report_checks -path_group $group -path_delay max -group_path_count 1 -format end
  report_checks -path_group $group -path_delay max -fields {slew cap fanout} -digits 3
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
