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
# within 0.05 ns of the target pins less the offset
set ::shift_tolerance 0.05
proc delay_leg {block mux pins target_pins {offset 0.0}} {
  set cells 0
  for {set step 0} {$step < 16} {incr step} {
    set target [expr {[mean_arrival $target_pins] - $offset}]
    set mean [mean_arrival $pins]
    set gap [expr {$target - $mean}]
    utl::info FLW 40 [format "shift %s step %d: %d pins at %.3f ns, target %d at %.3f ns" $mux $step \
      [llength $pins] $mean [llength $target_pins] $target]
    if {$gap <= $::shift_tolerance} {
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
# the channels' adc_dclk pins land the channel's own insertion ahead of the
# top's core_clk registers, as the core_clk pins do in func: the adc_dclk
# tree takes delay cells on its scan input when the pins are early, and the
# top's core_clk tree when they are late. Each core_clk pin then lands on its
# channel's adc_dclk pin by delay cells on the shift input of its own mux
# (clock_split.tcl), since the channel's shift constraints allow 0.3 ns
# between the two.
source [file join [file dirname [info script]] channel_insertion.tcl]
set insertion [channel_insertion]
set ::shift_delay_cells 0
set channel_adc [get_pins u_ch*/adc_dclk]
set top_core [tree_registers $block u_core_clk_mux/u_cell]
if {[mean_arrival $channel_adc] + $insertion < [mean_arrival $top_core]} {
  delay_leg $block u_adc_clk_mux/u_cell $channel_adc $top_core $insertion
} else {
  delay_leg $block u_core_clk_mux/u_cell $top_core $channel_adc [expr {-$insertion}]
}
unset_dont_touch [get_cells clock_shift_mux_*]
foreach k {0 1 2 3} {
  delay_leg $block clock_shift_mux_$k [get_pins u_ch$k/core_clk] [get_pins u_ch$k/adc_dclk]
  utl::info FLW 42 [format "shift u_ch%d: core_clk pin at %.3f ns, adc_dclk pin at %.3f ns" $k \
    [get_property [get_pins u_ch$k/core_clk] arrival_max_rise] [get_property [get_pins u_ch$k/adc_dclk] arrival_max_rise]]
}
set_dont_touch [get_cells clock_shift_mux_*]

# the top's other trees land on its core_clk registers; the divider's mux is
# kept from the repair as a clock cell, and its scan input takes delay cells
# here all the same
set core_pins [tree_registers $block u_core_clk_mux/u_cell]
unset_dont_touch [get_cells core_clk_divider_mux]
unset_dont_touch [get_cells clock_shift_mux_adc]
foreach mux {u_ctl_clk_mux/u_cell u_link_clk_mux/u_cell core_clk_divider_mux clock_shift_mux_adc} {
  delay_leg $block $mux [tree_registers $block $mux] $core_pins
}
set_dont_touch [get_cells {core_clk_divider_mux clock_shift_mux_adc}]
utl::info FLW 41 "$::shift_delay_cells delay cells on the scan inputs of the clock muxes"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_1_shift_align.odb
