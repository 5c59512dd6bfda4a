# in shift mode scan_clk reaches every tree through its mux, and the trees
# differ by up to 3 ns. Delay cells on the scan inputs of the muxes line
# them up, so func is not affected.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SHIFT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. rc.tcl]
# scan_clk is no clock in func, so its 2.3 mm trunk from the west edge to the
# muxes had no buffers yet, and this script read the core_clk tree 1.7 ns
# later than sign-off did, which put the ctl_clk registers 2 ns late in shift
# (trial after ccp_top_route3); the trunk is buffered before it is measured
# the clock cells are dont_touch since the tree step, which the buffering
# refuses (RSZ-3006), so they are released around it
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
repair_clock_nets
foreach inst $kept {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement

source [file join [file dirname [info script]] shift_procs.tcl]

# one delay cell after another on a mux's scan input, until its pins land
# within 0.1 ns of the target pins
proc delay_leg {block mux pins target_pins} {
  set cells 0
  for {set step 0} {$step < 16} {incr step} {
    set target [mean_arrival $target_pins]
    set mean [mean_arrival $pins]
    set gap [expr {$target - $mean}]
    utl::info FLW 40 [format "shift %s step %d: %d pins at %.3f ns, target %d at %.3f ns" $mux $step \
      [llength $pins] $mean [llength $target_pins] $target]
    if {$gap <= 0.1} {
      break
    }
    if {$gap > 0.8} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$gap > 0.45} {
      set cell sg13g2_dlygate4sd2_1
    } elseif {$gap > 0.25} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_1
    }
    set input [[$block findInst $mux] findITerm A1]
    lassign [[$input getInst] getLocation] x y
    set name shift_delay_[incr ::shift_delay_cells]
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [get_pins $mux/A1] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    incr cells
  }
  return $cells
}

# channel pins first
# the channel's shift constraints take scan_clk at both of its clock pins
# within a window, so the earlier of the two trees takes delay cells on its
# scan input until the means of the four core_clk and four adc_dclk pins meet
set ::shift_delay_cells 0
set channel_core [get_pins u_ch*/core_clk]
set channel_adc [get_pins u_ch*/adc_dclk]
if {[mean_arrival $channel_core] > [mean_arrival $channel_adc]} {
  delay_leg $block u_adc_clk_mux/u_cell $channel_adc $channel_core
} else {
  delay_leg $block u_core_clk_mux/u_cell $channel_core $channel_adc
}
foreach pin [concat $channel_core $channel_adc] {
  utl::info FLW 42 [format "shift %s at %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# the top's other trees land on its core_clk registers; the divider's mux is
# kept from the repair as a clock cell, and its scan input takes delay cells
# here all the same
set core_pins [tree_registers $block u_core_clk_mux/u_cell]
unset_dont_touch [get_cells core_clk_divider_mux]
foreach mux {u_ctl_clk_mux/u_cell u_link_clk_mux/u_cell core_clk_divider_mux} {
  delay_leg $block $mux [tree_registers $block $mux] $core_pins
}
set_dont_touch [get_cells core_clk_divider_mux]
utl::info FLW 41 "$::shift_delay_cells delay cells on the scan inputs of the clock muxes"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_1_shift_align.odb
