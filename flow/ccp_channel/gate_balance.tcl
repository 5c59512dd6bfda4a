# clock-gate balance on the routed channel, at the slow corner. The tree
# builder balances the net above each clock gate and each gate's own subtree
# apart, and its estimate of a subtree's delay was off by up to 0.35 ns:
# the registers of the 52 gated groups landed from 1.77 to 2.38 ns, the
# ungated registers from 1.91 to 2.27 ns (ccp_channel_route13). Each group
# stays as built below its gate, and a group that lands before the ungated
# registers takes delay cells ahead of its gate's clock pin. Moving a late
# gate to an earlier net of the ungated tree loaded that net and delayed
# every group below it (ccp_channel_eco5), so late groups stay. The edits
# are timed without new parasitics, since an estimate would replace the
# extraction of every net; the reroute and extraction after the ECO give
# their final figures.

# register clock pins and clock gates below a net, through buffers only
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
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [get_pins [$inst getName]/CLK]
      }
    }
  }
  return [list $registers $gates $nets]
}

proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_gates {block port} {
  lassign [tree_below [[$block findBTerm $port] getNet]] ungated gates
  set arrivals [lmap pin $ungated { get_property $pin arrival_max_rise }]
  set low [expr {[tcl::mathfunc::min {*}$arrivals] + 0.05}]
  set high [expr {[tcl::mathfunc::max {*}$arrivals] - 0.05}]
  utl::info FLW 70 [format "gates: %d ungated registers from %.3f to %.3f ns, %d gates, window %.3f to %.3f ns" \
    [llength $ungated] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $gates] $low $high]
  set delays 0
  foreach gate $gates {
    set registers [lindex [tree_below [[$gate findITerm GCLK] getNet]] 0]
    if {[llength $registers] == 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set mean [group_mean $registers]
    set start $mean

    # early: delay cells beside the gate, one at a time
    for {set step 0} {$step < 4 && $mean < $low} {incr step} {
      set gap [expr {($low + $high) / 2 - $mean}]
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
      set mean [group_mean $registers]
    }
    if {abs($mean - $start) > 0.001} {
      utl::info FLW 71 [format "gates: %s, %d registers from %.3f to %.3f ns" [$gate getName] [llength $registers] $start $mean]
    }
  }
  utl::info FLW 72 "gates: $delays delay cells"
}
