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
  check_placement
  utl::info FLW 110 "antenna margin: [llength $added] diodes on [llength [lsort -unique $nets]] nets"
  return [lsort -unique $nets]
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
