# the shift-mode alignment read on the routed top. shift_align.tcl sets the
# delay cells on the scan inputs of the ctl_clk, link_clk, adc_dclk and
# divider muxes after the tree, from placement estimates, which read the
# core_clk tree 0.8 ns later and the ctl_clk delay chain 0.4 ns earlier than
# the extracted routed wires: the ctl_clk registers came 1.2 to 1.6 ns after
# the core_clk registers in shift, and hold from core_response_held to
# ctl_response_data missed by 0.41 ns at the slow corner (ccp_top_route5).
# Global-route estimates read the core_clk tree 0.66 ns late as well. So the
# first route is measured here with extracted parasitics, each delay cell
# that leaves its tree late is swapped for a shorter one of no greater width,
# and the swaps are applied to the tree's database (shift_swaps.tcl), from
# which global and detailed route run again. A swap on the routed database
# itself was tried: the detailed router read the routed jogs onto block, SRAM
# and port pins back as non-orthogonal wires (DRT-1010), rerouting the nets
# on such pins read 112,389 violations after its first pass, and rerouting
# every net left one violation after 64 passes (runs/ccp_top_route5.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. rc.tcl]
source [file join [file dirname [info script]] shift_procs.tcl]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_shift_measure.spef
source [file join [file dirname [info script]] .. spef_corner.tcl]
read_spef [::ccp_spef::write $::env(RESULTS_DIR)/5_4_shift_measure.spef slow $::env(RESULTS_DIR)/5_4_shift_measure.slow.spef]
report_worst_slack -min
report_tns -min

set before {}
foreach inst [$block getInsts] {
  if {[string match *shift_delay_* [$inst getName]]} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}
set ::shift_removals {}
shift_align_routed $block
report_worst_slack -min
report_tns -min

set file [open $::env(RESULTS_DIR)/5_4_shift_swaps.tcl w]
puts $file "# delay-cell swaps from the shift-mode alignment measured on the routed top (shift_measure.tcl); generated, applied by shift_swaps.tcl"
dict for {name master} $before {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $file [list swap $name $master $now]
  }
}
foreach removal $::shift_removals {
  puts $file [list remove {*}$removal]
}

# hold in shift at the slow corner on the routed top. The top's hold repair
# runs on placement estimates after the tree, which read the top's core_clk
# groups within 0.1 ns of each other, while routed they spread by up to
# 0.7 ns; in shift every tree hangs on scan_clk, so a crossing from an early
# core_clk group into the link_clk or ctl_clk registers, which the shift
# alignment lands on the mean of the core_clk registers, loses that much
# hold. The clean build of 15c9e0f missed by 0.155 ns at the slow corner
# from u_rdo_write's published_gray into u_rdo_read's synchronizer, and this
# session had read -0.10 ns. Each register data pin within 0.1 ns of a hold
# miss gets a delay cell ahead of it in the tree's database (hold_pin,
# applied by shift_swaps.tcl), sized for what it lacks.
set hold_margin 0.1
set hold_pins 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {[get_property $pin is_port] || ![string match */D [get_full_name $pin]]} {
    utl::warn FLW 65 [format "shift hold: %s at %.3f ns is no register data pin, not repaired" [get_full_name $pin] $slack]
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_* [get_property $cell ref_name]]} {
    continue
  }
  puts $file [list hold_pin [get_full_name $pin] [format %.4f [expr {$hold_margin - $slack}]]]
  incr hold_pins
  utl::info FLW 66 [format "shift hold: %s at %.3f ns" [get_full_name $pin] $slack]
}
utl::info FLW 67 "shift hold: $hold_pins data pins to delay"
close $file
