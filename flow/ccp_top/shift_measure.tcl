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
close $file
