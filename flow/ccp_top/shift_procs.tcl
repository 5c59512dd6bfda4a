# the shift-mode alignment of the ctl_clk, link_clk, adc_dclk and divider
# trees against the core_clk registers, shared by shift_align_grt.tcl and
# eco.tcl: register clock pins behind a mux, the delay cells ahead of its scan
# input, and the swap of each cell that leaves its tree late for a shorter one
# of no greater width, so that nothing else moves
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
        } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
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

proc shift_align_routed {block} {
  # shorter cells of no greater width, longest first
  set shorter [dict create \
    sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} \
    sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_1} \
    sg13g2_dlygate4sd1_1 {sg13g2_buf_1}]

  set core_pins [tree_registers $block u_core_clk_mux/u_cell]
  set swaps 0
  foreach mux {u_ctl_clk_mux/u_cell u_link_clk_mux/u_cell u_adc_clk_mux/u_cell core_clk_divider_mux} {
    set pins [tree_registers $block $mux]
    set chain [delay_chain $block $mux]
    set core [mean_arrival $core_pins]
    set mean [mean_arrival $pins]
    utl::info FLW 60 [format "eco shift %s: %d registers at %.3f ns, core_clk %d at %.3f ns, %d delay cells" \
      $mux [llength $pins] $mean [llength $core_pins] $core [llength $chain]]
    foreach inst $chain {
      $inst setDoNotTouch 0
    }
    foreach inst $chain {
      set late [expr {[mean_arrival $pins] - [mean_arrival $core_pins]}]
      if {$late <= 0.1} {
        break
      }
      set master [[$inst getMaster] getName]
      if {![dict exists $shorter $master]} {
        continue
      }
      # the swap whose result lands nearest the core_clk registers
      set best $master
      set best_late $late
      foreach candidate [dict get $shorter $master] {
        replace_cell [$inst getName] $candidate
        set now [expr {[mean_arrival $pins] - [mean_arrival $core_pins]}]
        if {abs($now) < abs($best_late)} {
          set best $candidate
          set best_late $now
        }
      }
      replace_cell [$inst getName] $best
      if {$best ne $master} {
        incr swaps
        utl::info FLW 61 [format "eco shift %s: %s from %s to %s, registers now %.3f ns from core_clk" \
          $mux [$inst getName] $master $best $best_late]
      }
    }
  }
  utl::info FLW 62 "eco shift: $swaps delay cells swapped"
}
