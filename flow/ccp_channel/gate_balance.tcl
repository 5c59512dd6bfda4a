# clock-gate balance on the routed channel, at the slow corner. The tree
# builder balances the net above each clock gate and each gate's own subtree
# apart, and its estimate of a subtree's delay was off by up to 0.35 ns:
# the registers of the 52 gated groups landed from 1.77 to 2.38 ns, the
# ungated registers from 1.91 to 2.27 ns (ccp_channel_route13). Each group
# stays as built below its gate, and a group that lands too early for the
# skew target takes delay cells ahead of its gate's clock pin. Moving a late
# gate to an earlier net of the ungated tree loaded that net and delayed
# every group below it (ccp_channel_eco5), so late groups stay. The edits
# are timed without new parasitics, since an estimate would replace the
# extraction of every net; the reroute and extraction after the ECO give
# their final figures.

# register clock pins and clock gates below a net, through buffers only.
# Spare registers (spare_*) are left out: they hang on the nearest leaf net
# with room, up to 1.1 ns before the function's registers, and counted in
# they opened the ungated window to 0.550 to 2.583 ns, so that no gated
# group was early and none was balanced (revision 2.0's second clean build,
# channel core_clk skew 0.677 ns at the slow corner)
proc tree_below {net} {
  set registers {}
  set gates {}
  set nets {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match spare_* [$inst getName]]} {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }
  }
  return [list $registers $gates $nets]
}

proc group_first {pins} {
  return [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

# a gated group whose earliest register lands more than skew ns before the
# latest register of the clock takes delay cells ahead of its gate's clock
# pin until it is within that, with 0.03 ns to spare. On the routed channel
# of revision 2.0's second clean build, lifting every group below the
# ungated registers' window moved 25 groups by up to 0.41 ns (skew 0.383 ns
# slow, ccp_channel_eco_gates1); this rule moved 5 groups with 7 cells
# (ccp_channel_eco_gates2), and 2 groups of the marker with 2 cells on the
# third clean build's channel (skew 0.483 ns slow, ccp_channel_eco_margin1).
proc balance_gates {block port {skew 0.5}} {
  lassign [tree_below [[$block findBTerm $port] getNet]] ungated gates
  set arrivals [lmap pin $ungated { get_property $pin arrival_max_rise }]
  set groups {}
  foreach gate $gates {
    set registers [lindex [tree_below [[$gate findITerm GCLK] getNet]] 0]
    if {[llength $registers] > 0} {
      lappend groups $gate $registers
      lappend arrivals {*}[lmap pin $registers { get_property $pin arrival_max_rise }]
    }
  }
  set late [tcl::mathfunc::max {*}$arrivals]
  set low [expr {$late - $skew}]
  utl::info FLW 70 [format "gates: %d ungated registers and %d gates, registers from %.3f to %.3f ns, groups lifted above %.3f ns" \
    [llength $ungated] [llength $gates] [tcl::mathfunc::min {*}$arrivals] $late $low]
  set delays 0
  foreach {gate registers} $groups {
    set clock_pin [$gate findITerm CLK]
    set first [group_first $registers]
    set start $first

    # delay cells beside the gate, one at a time
    for {set step 0} {$step < 4 && $first < $low} {incr step} {
      set gap [expr {$low + 0.03 - $first}]
      if {$gap > 0.7} {
        set cell sg13g2_dlygate4sd3_1
      } elseif {$gap > 0.45} {
        set cell sg13g2_dlygate4sd2_1
      } elseif {$gap > 0.2} {
        set cell sg13g2_dlygate4sd1_1
      } else {
        set cell sg13g2_buf_2
      }
      lassign [$clock_pin getAvgXY] found x y
      incr delays
      set name eco_gate_delay_$delays
      insert_buffer -buffer_cell $cell -net [get_nets [[$clock_pin getNet] getName]] \
        -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      set first [group_first $registers]
    }
    if {abs($first - $start) > 0.001} {
      utl::info FLW 71 [format "gates: %s, %d registers, earliest from %.3f to %.3f ns" [$gate getName] [llength $registers] $start $first]
    }
  }
  utl::info FLW 72 "gates: $delays delay cells"
}
