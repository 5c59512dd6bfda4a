# report of the top's final database at one corner in one mode, one corner a
# session (several corners in one session mix a generated clock's latency)
set results $::env(TOP_RESULTS)
set corner $::env(TOP_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix

read_liberty $platform/$cell_lib.lib
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${master}_$sram_suffix.lib
}
read_liberty $::env(CHANNEL_VIEWS)/ccp_channel_$corner.lib
read_db $results/$::env(TOP_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set spef $results/$::env(TOP_STAGE).$corner.spef
if {![file exists $spef]} {
  set spef $results/$::env(TOP_STAGE).spef
}
if {[file exists $spef]} {
  read_spef $spef
} else {
  set ::env(CCP_RC_CORNER) $corner
  source [file join [file dirname [info script]] .. rc.tcl]
  estimate_parasitics -placement
}

if {[info exists ::env(NO_REPORT)]} return
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
