set results $::env(CHANNEL_RESULTS)
set stem $::env(CHANNEL_STAGE)
set corner $::env(CHANNEL_CORNER)
set mode $::env(CHANNEL_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix

# one corner and one mode a session, because several corners in one
# session report mixed clock latencies
read_liberty $platform/lib/$cell_lib.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_$sram_suffix.lib
}
read_db $results/$stem.odb
set ::env(CCP_RC_CORNER) $corner
source [file join [file dirname [info script]] .. rc.tcl]

set stage [string index $stem 0]
set spef $results/[string map {.odb ""} $stem].$corner.spef
if {![file exists $spef]} {
  set spef $results/$stem.spef
}
if {[file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# after the tree the port budgets count from the mean arrival of the registers
if {$stage >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $::env(CHANNEL_SDC)

# loads and drivers read after the parasitics are timed wrongly until the
# parasitics are estimated again
if {![file exists $spef]} {
  if {$stage >= 5} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# register clock arrival by clock, and the adc port registers apart
proc arrival_range {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%d pins, %.3f to %.3f ns, mean %.3f, spread %.3f" [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
if {$stage >= 4} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts "clock $name registers: [arrival_range [all_registers -clock $name -clock_pins]]"
  }
  puts "clock adc port registers: [arrival_range [get_pins -of_objects [get_cells u_adc_port.*] -filter {name == CLK}]]"
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter {direction == input && (name == A_CLK || name == B_CLK)}] {
    puts [format "clock sram pin %s: %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
