# shift-mode alignment shared by shift_align.tcl and shift_measure.tcl

# the clock pins of the registers below a clock mux, through buffers, delay
# cells and clock gates; spare registers (spare_*) are left out, since no
# path is timed through them: counted in, four spare registers on one leaf
# net of revision 2.0's first clean build made it a leaf group to lift, and
# the lift stopped on the net's eight pins (FLW-0075)
proc tree_registers {block mux} {
  set pins {}
  set frontier [list [[[$block findInst $mux] findITerm X] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"
                  && ![string match spare_* [$inst getName]]} {
          lappend pins [get_pins [$inst getName]/CLK]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the delay cells ahead of a mux's scan input, from the mux back to the trunk
proc delay_chain {block mux} {
  set cells {}
  set inst [$block findInst $mux]
  set pin A1
  while {1} {
    set driver "NULL"
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match *shift_delay_* [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set pin A
  }
  return $cells
}

# each cell of a leg's delay chain that leaves its pins late for the target
# is swapped for the shorter cell that lands them nearest the target
proc shorten_leg {block mux pins target_pins {offset 0.0} {remove 0}} {
  set shorter [dict create \
    sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} \
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_1} \
    sg13g2_dlygate4sd1_1 {sg13g2_buf_1}]
  set chain [delay_chain $block $mux]
  utl::info FLW 60 [format "eco shift %s: %d pins at %.3f ns, target %d at %.3f ns, %d delay cells" \
    $mux [llength $pins] [mean_arrival $pins] [llength $target_pins] [mean_arrival $target_pins] [llength $chain]]
  set swaps 0
  foreach inst $chain {
    $inst setDoNotTouch 0
  }
  foreach inst $chain {
    set late [expr {[mean_arrival $pins] - [mean_arrival $target_pins] + $offset}]
    if {$late <= 0.1} {
      break
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $shorter $master]} {
      continue
    }
    set best $master
    set best_late $late
    foreach candidate [dict get $shorter $master] {
      replace_cell [$inst getName] $candidate
      set now [expr {[mean_arrival $pins] - [mean_arrival $target_pins]}]
      if {abs($now) < abs($best_late)} {
        set best $candidate
        set best_late $now
      }
    }
    replace_cell [$inst getName] $best
    if {$best ne $master} {
      incr swaps
      utl::info FLW 61 [format "eco shift %s: %s from %s to %s, pins now %.3f ns from target" \
        $mux [$inst getName] $master $best $best_late]
    }
  }
  # with remove set, a leg whose chain holds only the shortest cells and
  # still lands late loses cells of the chain: the delay of each, from its
  # input to its output, comes off the lateness, and the cell goes on
  # ::shift_removals, which shift_swaps.tcl takes out of the tree's
  # database; the routed session keeps the cell, so the figure is an
  # estimate that the second route confirms. On ccp_top_route12's first
  # route u_ch0's core_clk pin stayed 0.349 ns after its adc_dclk pin in
  # shift with four sg13g2_buf_1 left on its leg, against the 0.3 ns window
  if {$remove} {
    set late [expr {[mean_arrival $pins] - [mean_arrival $target_pins] + $offset}]
    foreach inst $chain {
      if {$late <= 0.1} {
        break
      }
      set name [$inst getName]
      set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$late - $delay < -0.05} {
        continue
      }
      set late [expr {$late - $delay}]
      lappend ::shift_removals [list $name [[$inst getMaster] getName]]
      incr swaps
      utl::info FLW 64 [format "eco shift %s: %s (%s, %.3f ns) removed, pins about %.3f ns from target" \
        $mux $name [[$inst getMaster] getName] $delay $late]
    }
  }
  return $swaps
}

# the channel pins first, then the top's other trees on its core_clk registers
proc shift_align_routed {block} {
  source [file join [file dirname [info script]] channel_insertion.tcl]
  set insertion [channel_insertion]
  set channel_adc [get_pins u_ch*/adc_dclk]
  set top_core [tree_registers $block u_core_clk_mux/u_cell]
  set swaps [shorten_leg $block u_adc_clk_mux/u_cell $channel_adc $top_core $insertion]
  incr swaps [shorten_leg $block u_core_clk_mux/u_cell $top_core $channel_adc [expr {-$insertion}]]
  foreach k {0 1 2 3} {
    incr swaps [shorten_leg $block clock_shift_mux_$k [get_pins u_ch$k/core_clk] [get_pins u_ch$k/adc_dclk] 0.0 1]
    utl::info FLW 63 [format "eco shift u_ch%d: core_clk pin at %.3f ns, adc_dclk pin at %.3f ns" $k \
      [get_property [get_pins u_ch$k/core_clk] arrival_max_rise] [get_property [get_pins u_ch$k/adc_dclk] arrival_max_rise]]
  }
  set top_core [tree_registers $block u_core_clk_mux/u_cell]
  foreach mux {u_ctl_clk_mux/u_cell u_link_clk_mux/u_cell core_clk_divider_mux clock_shift_mux_adc} {
    incr swaps [shorten_leg $block $mux [tree_registers $block $mux] $top_core]
  }
  utl::info FLW 62 "eco shift: $swaps delay cells swapped"
}
