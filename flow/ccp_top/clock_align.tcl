# after the tree: the top's own core_clk registers land the channels' own
# insertion after the channel clock pins, and ctl_clk at the bridge lands
# with core_clk. Delay cells go on one net at a time, ahead of the tree
# builder's buffers, because the tree builder ignores pin latencies.
set block [ord::get_db_block]

# the top's tree starts at every mux behind the core_clk port but the early
# one, through the buffers of the port's own tree, since the tree builder may
# clone the root mux
set top_groups {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {![$iterm isInputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend next [$output getNet]
      } elseif {[$inst getName] ni {core_clk_early_mux core_clk_divider_mux}} {
        # the mux drives the root buffer of the top's tree
        lappend top_groups [lmap load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          string cat [[$load getInst] getName]/[[$load getMTerm] getName]
        }]
      }
    }
  }
  set frontier $next
}
utl::info FLW 35 "core_clk: the top's tree starts at [llength $top_groups] nets"
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. clock_balance.tcl]
# the ctl_clk divider is clocked from an early tap and balanced apart
set ::clock_balance_skip u_ctl_div/*

source [file join [file dirname [info script]] clock_fanout.tcl]
# the wire from the core_clk mux to the root buffer of the top's tree runs
# 1.8 mm and got its buffers only at global route, so the arrivals that this
# script and shift_align.tcl balanced were up to 1.5 ns later than sign-off's
# (shift mode, trial after ccp_top_route3); long clock wires are buffered first
repair_clock_nets
estimate_parasitics -placement

source [file join [file dirname [info script]] channel_insertion.tcl]

proc delay_cell {gap} {
  if {$gap > 0.6} {
    return sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.3} {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

proc report_arrivals {label} {
  set top [mean_arrival [register_clock_pins core_clk *]]
  set bridge_core [mean_arrival [register_clock_pins core_clk u_bridge/*]]
  set bridge_ctl [mean_arrival [register_clock_pins ctl_clk u_bridge/*]]
  set channels [lmap k {0 1 2 3} { get_property [get_pins u_ch$k/core_clk] arrival_max_rise }]
  utl::info FLW 32 [format "clock %s: top core_clk %.3f, channel pins %s, bridge core %.3f ctl %.3f ns" $label \
    $top [join [lmap value $channels { format %.3f $value }] " "] $bridge_core $bridge_ctl]
  return [list $top $channels $bridge_core $bridge_ctl]
}

set ::clock_delay_cells 0
foreach clock {core_clk ctl_clk link_clk} {
  balance_leaves $clock sg13g2_buf_8
}
set insertion [channel_insertion]
set tolerance 0.1
utl::info FLW 33 "channel core_clk insertion taken as $insertion ns"

# the top's tree later, at the inputs of its root buffers, until it trails the
# latest channel pin by the insertion and ctl_clk trails core_clk at the
# bridge by no more than half of the 0.8 ns allowed
# Each step puts a delay cell and a strong buffer ahead of the root buffers:
# a delay cell alone drove them with a slow edge and moved the tree 1.15 ns
# for a gap of 0.33 ns (trial on ccp_channel_route6). A step that overshoots
# the gap by more than the tolerance takes the next shorter delay cell.
proc shorter_cell {cell} {
  return [dict get {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_2 ""} $cell]
}
for {set step 0} {$step < 12} {incr step} {
  lassign [report_arrivals "step $step"] top channels bridge_core bridge_ctl
  set gap [expr {max([tcl::mathfunc::max {*}$channels] + $insertion - $top, $bridge_ctl - $bridge_core - 0.4)}]
  if {$gap <= $tolerance} {
    break
  }
  set cell [delay_cell $gap]
  set delays {}
  foreach pins $top_groups {
    set loads [get_pins $pins]
    add_delay [get_name [get_nets -of_objects [lindex $loads 0]]] $loads $cell
    lappend delays clock_delay_$::clock_delay_cells
    add_delay [get_name [get_nets -of_objects [lindex $loads 0]]] $loads sg13g2_buf_16
  }
  estimate_parasitics -placement
  while {1} {
    set added [expr {[lindex [report_arrivals "step $step with $cell"] 0] - $top}]
    set next [shorter_cell $cell]
    if {$added <= $gap + $tolerance || $next eq ""} {
      break
    }
    set cell $next
    foreach name $delays {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $cell]
    }
    estimate_parasitics -placement
  }
}

# each channel pin later, until it leads the top's registers by the
# insertion; the delay goes on the func input of the pin's shift mux, so
# that shift mode does not see it
foreach k {0 1 2 3} {
  for {set step 0} {$step < 12} {incr step} {
    lassign [report_arrivals "u_ch$k step $step"] top channels
    set gap [expr {$top - $insertion - [lindex $channels $k]}]
    if {$gap <= $tolerance} {
      break
    }
    set leg [get_pins clock_shift_mux_$k/A0]
    add_delay [get_name [get_nets -of_objects $leg]] $leg [delay_cell $gap]
  }
}

# the divider later, until ctl_clk lands on core_clk at the bridge. The timer
# keeps the latency of a generated clock from before the edit, so the shift
# is read at the divider's own clock pin, which moves ctl_clk one for one.
lassign [report_arrivals "divider"] top channels bridge_core bridge_ctl
set divider_pin [get_pins -of_objects [get_cells u_ctl_div/phase*] -filter "name==CLK"]
set divider_start [get_property $divider_pin arrival_max_rise]
set shift [expr {$bridge_core - $bridge_ctl}]
for {set step 0} {$step < 12} {incr step} {
  set gap [expr {$shift - ([get_property $divider_pin arrival_max_rise] - $divider_start)}]
  utl::info FLW 38 [format "divider step %d: %.3f ns still to add at its clock pin" $step $gap]
  if {$gap <= $tolerance} {
    break
  }
  add_delay [get_name [get_nets -of_objects $divider_pin]] $divider_pin [delay_cell $gap]
  estimate_parasitics -placement
}
repair_clock_nets
estimate_parasitics -placement
report_arrivals aligned
utl::info FLW 34 "$::clock_delay_cells delay cells in the clock trees"
detailed_placement
