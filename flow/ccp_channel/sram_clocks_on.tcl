# each sram clock pin gets a buffer of its own beside the pin, fed from the
# net of the ungated tree that best combines nearness with an arrival just
# ahead of the registers' mean, so the macro is clocked a little early,
# which adds to the hold margin of its data and address pins
set block [ord::get_db_block]
set fanout_limit 8
set wire_weight 0.001
set lead 0.25
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# nets below the root reached through tree buffers only, so nets behind a
# clock gate are left out
proc ungated_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [lrange $nets 1 end]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set target [expr {[mean_clock_arrival $root_name slow] - $lead}]

  set best ""
  set best_error 0
  foreach net [ungated_nets [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [clock_loads $net]] >= $fanout_limit
        || [string match sram_clknet_* [$net getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    set error [expr {abs($arrival - $target) + $wire_weight * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no net of $root_name with room for $inst_name/$pin"
  }

  incr count
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$count"]
  set pin_net [odb::dbNet_create $block "sram_clknet_$count"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  $buffer setLocation $x [expr {$y > [[[$block findInst $inst_name] getBBox] yMin] ? $y + 5000 : $y - 9000}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s from %s, %.0f um away, arrival %.3f ns against %.3f" \
    $inst_name $pin [$best getName] $best_distance $best_arrival $target]
}
