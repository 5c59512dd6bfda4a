# the kit's deck counts the input pin's own Metal1 and the port shape, which
# the router leaves out: up to 5.4 over the router's ratio on the measured
# ports, 9.2 on the library's worst input pin, so 10% of the 200 limit
namespace eval ccp_antenna {
  variable margin 10
  variable diode_cell sg13g2_antennanp
  variable count 0
}

# gate pins with a ratio above (1 - margin) of its limit. repair_antennas
# -ratio_margin cannot find them: it picks nets by a check at the full limit
# and passes over a net at 0.95 of it at a margin of 10 or 50 percent.
proc ccp_antenna::near_pins { margin report } {
  check_antennas -verbose -report_file $report
  set bound [expr {1.0 - $margin / 100.0}]
  set pins [dict create]
  set pin ""
  set ratio ""
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^  Pin: +(\S+) } $line -> name]} {
      set pin $name
    } elseif {[regexp {area ratio: +([0-9.]+)$} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^ +Required ratio: +([0-9.]+) } $line -> required]} {
      if {$required > 0 && $ratio > $bound * $required} {
        dict set pins $pin 1
      }
    } elseif {[string trim $line] ne "" && ![regexp {^(Net|    Layer): } $line]} {
      close $handle
      error "ccp_antenna: cannot parse '$line' in $report"
    }
  }
  close $handle
  return [dict keys $pins]
}

# a diode beside each pin, legalized with every other cell held in place
proc ccp_antenna::add_diodes { pins } {
  variable diode_cell
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set nets {}
  set added {}
  set targets [dict create]
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "ccp_antenna: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    while {[$block findInst antenna_margin_$count] ne "NULL"} {
      incr count
    }
    set diode [odb::dbInst_create $block $master antenna_margin_$count]
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
    lappend nets $net
    dict set targets [$diode getName] [list $x $y]
  }
  global_connect

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  lappend nets {*}[place_far $added $targets]
  check_placement
  utl::info FLW 110 "antenna margin: [llength $added] diodes on [llength [lsort -unique $nets]] nets"
  return [lsort -unique $nets]
}

# a diode that the legalizer put more than far_limit um from its pin, where
# the rows beside the pin are full, protects nothing: its net joins it on a
# higher layer. Three diodes stood 80 to 87 um from shift_hold_413778/A in
# a packed row at the core's west edge, and the pin's Metal2 stayed at 0.978
# of its limit through three rounds (the top of revision 2.0's second clean
# build). Such a diode is placed again at its pin, with the cells within
# window um of the pin free to move, registers too, but no cell that drives
# a clock net; every other cell stays. Returns the nets of the cells that
# moved, clock nets included.
proc ccp_antenna::place_far { added targets {far_limit 5.0} {window 15.0} } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $far_limit]
  set reach [ord::microns_to_dbu $window]
  set far {}
  foreach diode $added {
    lassign [dict get $targets [$diode getName]] x y
    lassign [$diode getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $limit} {
      lappend far $diode
    }
  }
  if {$far eq {}} {
    return {}
  }

  set free {}
  set start [dict create]
  foreach diode $far {
    lassign [dict get $targets [$diode getName]] x y
    $diode setLocation $x $y
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $added $inst] >= 0} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
          set clocked 1
        }
      }
      if {!$clocked && ![dict exists $start [$inst getName]]} {
        lappend free $inst
        dict set start [$inst getName] [$inst getLocation]
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $far $inst] < 0 && ![dict exists $start [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  set moved 0
  foreach inst $free {
    if {[$inst getLocation] ne [dict get $start [$inst getName]]} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
  }
  foreach diode $far {
    lassign [dict get $targets [$diode getName]] x y
    lassign [$diode getLocation] dx dy
    utl::info FLW 113 [format "antenna margin: %s placed again %.1f um from its pin" [$diode getName] \
      [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]]
  }
  utl::info FLW 114 "antenna margin: [llength $far] far diodes placed again, $moved of [llength $free] cells beside them moved"
  return $nets
}

# rounds of diodes and routing; reroute is "touched" to route again only the
# nets that got a diode, "all" to destroy every signal wire first. Returns the
# number of gate pins still within the margin.
proc ccp_antenna::repair { rounds route_args report {reroute touched} } {
  variable margin
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [near_pins $margin $report]
    utl::info FLW 111 "antenna margin $margin%, round $round: [llength $pins] gate pins within it"
    if {$pins eq {}} {
      break
    }

    global_route -start_incremental
    set nets [add_diodes $pins]
    global_route -end_incremental
    if {$reroute eq "all"} {
      set nets [$block getNets]
    }
    foreach net $nets {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }

  set pins [near_pins $margin $report]
  if {$pins ne {}} {
    utl::warn FLW 112 "antenna margin $margin%: [llength $pins] gate pins still within it ($report)"
  }
  return [llength $pins]
}
