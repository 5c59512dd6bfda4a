# in shift mode scan_clk reaches every tree through its mux, and the ctl_clk,
# link_clk and adc_dclk trees are far shorter than the core_clk tree with its
# delay cells, so their registers would clock up to 3 ns early. Delay cells on the
# scan input of those muxes land them with core_clk; func is not affected.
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

# register clock pins behind a mux, through buffers, delay cells and clock gates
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

set core_pins [tree_registers $block u_core_clk_mux/u_cell]
# the divider's mux is kept from the repair as a clock cell; its scan input
# takes delay cells here all the same
unset_dont_touch [get_cells core_clk_divider_mux]
set cells 0
foreach mux {u_ctl_clk_mux/u_cell u_link_clk_mux/u_cell u_adc_clk_mux/u_cell core_clk_divider_mux} {
  set pins [tree_registers $block $mux]
  for {set step 0} {$step < 12} {incr step} {
    set core [mean_arrival $core_pins]
    set mean [mean_arrival $pins]
    set gap [expr {$core - $mean}]
    utl::info FLW 40 [format "shift %s step %d: %d registers at %.3f ns, core_clk %d at %.3f ns" $mux $step \
      [llength $pins] $mean [llength $core_pins] $core]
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
    incr cells
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [get_pins $mux/A1] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name shift_delay_$cells -net_name shift_delay_${cells}_net
    estimate_parasitics -placement
  }
}
set_dont_touch [get_cells core_clk_divider_mux]
utl::info FLW 41 "$cells delay cells on the scan inputs of the ctl_clk, link_clk, adc_dclk and divider muxes"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_1_shift_align.odb
