# leaf balancing after the tree, shared by both levels. The tree builder
# balances each net it is given but not the nets against each other, so
# gated branches land up to 0.7 ns after direct ones. Registers of a net that
# land early get a delay cell and a buffer of their own between the net and
# their clock pins, so that nothing else below the net moves.

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# standard-cell register clock pins of a clock, leaving out ::clock_balance_skip
proc register_clock_pins {clock pattern} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match sg13g2_* [get_property $cell ref_name]] && [string match $pattern $name]
        && !([info exists ::clock_balance_skip] && [string match $::clock_balance_skip $name])} {
      lappend pins $pin
    }
  }
  return $pins
}

# one delay cell between a net's driver and the given loads, placed at the
# loads' pins: the driver keeps the long wire, which a weak delay cell at the
# driver's end drove with 1.8 ns of slew (ccp_top_route3)
proc add_delay {net loads cell} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  incr ::clock_delay_cells
  set name clock_delay_$::clock_delay_cells
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
}

# register clock pins of a clock, grouped by the net that reaches them
proc leaf_groups {clock} {
  set groups {}
  foreach pin [register_clock_pins $clock *] {
    dict lappend groups [get_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

proc leaf_delay_cell {gap} {
  if {$gap > 0.8} {
    return sg13g2_dlygate4sd3_1
  } elseif {$gap > 0.55} {
    return sg13g2_dlygate4sd2_1
  }
  return sg13g2_dlygate4sd1_1
}

# every net whose registers land more than 0.1 ns before the latest net's
# takes a buffer, after a delay cell where the gap is over 0.35 ns
proc balance_leaves {clock buffer} {
  if {![info exists ::clock_delay_cells]} {
    set ::clock_delay_cells 0
  }
  set target ""
  for {set pass 0} {$pass < 5} {incr pass} {
    set groups [leaf_groups $clock]
    set means {}
    foreach {net pins} $groups {
      dict set means $net [mean_arrival $pins]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set early [dict filter $means script {net mean} { expr {$target - $mean > 0.1} }]
    utl::info FLW 36 [format "%s leaves pass %d: %d nets from %.3f to %.3f ns against %.3f, %d early" $clock $pass \
      [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
      $target [dict size $early]]
    if {[dict size $early] == 0} {
      break
    }
    dict for {net mean} $early {
      set gap [expr {$target - $mean}]
      # at most eight pins behind each new buffer, the kit's fanout limit
      set all [dict get $groups $net]
      for {set first 0} {$first < [llength $all]} {incr first 8} {
        set pins [get_pins [lrange $all $first [expr {$first + 7}]]]
        set branch $net
        if {$gap > 0.35} {
          add_delay $branch $pins [leaf_delay_cell $gap]
          set branch [get_name [get_nets -of_objects [lindex $pins 0]]]
        }
        add_delay $branch $pins $buffer
      }
    }
    estimate_parasitics -placement
  }
}
