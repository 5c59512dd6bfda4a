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

# drivers without parasitics: those that drive no pin (clock-tree dummy
# loads, unused SRAM outputs, spare tie cells) lose nothing; the rest are
# counted apart
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set loaded_unannotated 0
set loadless_unannotated 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$section ne "whole" || $name eq ""} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] > 0} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    error "flat: unannotated driver $name is neither a pin nor a port"
  }
  set loads 0
  if {[llength $net] > 0} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      incr loads
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      incr loads
    }
  }
  if {$loads > 0} {
    incr loaded_unannotated
  } else {
    incr loadless_unannotated
  }
}
if {$section eq ""} {
  error "flat: no unannotated-driver report"
}
puts "flat unannotated $loaded_unannotated with loads, $loadless_unannotated without"

set design [expr {$scope eq "ccp_channel" ? "ccp_channel" : "ccp_top"}]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/$design.$mode.sdc
set_propagated_clock [all_clocks]

# in the flat design the channels' own clock-to-clock exceptions stand beside
# the top's, as each channel's constraints state them for its crossings (the
# clock names are the same at both levels); the channels' port budgets and
# reset-port bounds are not carried over, so those paths are timed whole
if {$scope eq "flat"} {
  set carried 0
  set file [open $::env(FLAT_SDC_DIR)/ccp_channel.$mode.sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]$} $line]} {
      eval $line
      incr carried
    }
  }
  close $file
  puts "flat channel exceptions $carried"
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
puts [format "flat setup %.4f" [expr {1e9 * [sta::worst_slack_cmd max]}]]
puts [format "flat hold %.4f" [expr {1e9 * [sta::worst_slack_cmd min]}]]
puts "flat done"
