set results $::env(CHANNEL_RESULTS)
set views $::env(CHANNEL_VIEWS)
set corner $::env(CHANNEL_VIEW_CORNER)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix

# newest database first
set source ""
set stage 0
foreach {stem number} {6_final 6 5_route 5 4_cts 4 3_place 3 2_floorplan 2} {
  if {[file exists $results/$stem.odb]} {
    set source $results/$stem.odb
    set stage $number
    break
  }
}
if {$source eq ""} {
  error "timing view: no channel database in $results"
}

read_liberty $platform/$cell_lib.lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_$sram_suffix.lib
}
read_db $source

# the model would count an input driver into every arc, so views are
# written from the constraints without one
set ::ccp_timing_view 1
read_sdc $::env(CHANNEL_FUNC_SDC)
set ::env(CCP_RC_CORNER) $corner
source [file join [file dirname [info script]] .. rc.tcl]

# the routed extraction with the corner's capacitance (spef_corner.tcl)
set spef $results/6_final.$corner.spef
if {![file exists $spef]} {
  set spef $results/6_final.spef
}
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# the arrival range of the channel's own core_clk registers, which the top's
# tree aligns with its registers (clock_align.tcl). The midpoint of the view's
# min and max clock-tree paths, 1.64 ns, lay 0.56 ns before the registers'
# mean at the slow corner (ccp_channel_route6). Spare registers (spare_*)
# are left out, since no path is timed through them: counted in, those on
# upper tree nets put the earliest arrival at 0.144 ns in revision 2.0's
# first clean build, and the top's measurement lifted 219 leaf groups
if {$corner eq "slow" && $stage >= 4} {
  set times {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_* [get_property $cell ref_name]]
        && ![string match spare_* [get_full_name $cell]]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $times] == 0} {
    error "timing view: no core_clk registers"
  }
  set times [lsort -real $times]
  set file [open $views/ccp_channel_clock_slow.txt w]
  puts $file [format "# core_clk register arrivals at the slow corner from the core_clk pin (timing_view.tcl); generated\ncore_clk %d %.4f %.4f %.4f" \
    [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  close $file
}

write_timing_model -library_name ccp_channel_$corner $views/ccp_channel_$corner.lib
puts "timing view: $views/ccp_channel_$corner.lib from [file tail $source], stage $stage"
