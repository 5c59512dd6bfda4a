# Functional ECO on the routed top: the netlist patch of eco_cones.py,
# placed with every unchanged cell locked and routed incrementally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_cell {master name} {
  odb::dbInst_create $::block [$::db findMaster $master] $name
}
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_connect {inst pin net} {
  [[$::block findInst $inst] findITerm $pin] connect [$::block findNet $net]
}
proc eco_move {inst pin net} {
  set iterm [[$::block findInst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect [$::block findNet $net]
}
proc eco_remove {inst} {
  odb::dbInst_destroy [$::block findInst $inst]
}
proc eco_remove_net {net} {
  odb::dbNet_destroy [$::block findNet $net]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the netlist patch
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged [$inst getName]
  }
}
source $::env(ECO_PATCH)
utl::info FLW 60 "eco: [llength $eco_added_cells] cells added, [llength $eco_removed_cells] removed"
global_connect

# each new cell starts at the median of the placed cells that it connects
# to, held within 100 um of the old cone's median: the old cone was placed
# for the same signals, and its inputs arrive there along repeater chains
# whose far ends would otherwise pull the new cells away (first trials of
# this stage placed them up to 1.4 mm from their drivers). A cell that
# connects only to new cells takes their place in a later pass.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
lassign $eco_old_cone_location cone_x cone_y
proc clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach name $eco_added_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [clamp [median $xs] [expr {$cone_x - $reach}] [expr {$cone_x + $reach}]] \
        [clamp [median $ys] [expr {$cone_y - $reach}] [expr {$cone_y + $reach}]]
      $inst setPlacementStatus PLACED
    }
  }
}

# a new cell's input more than 1,000 um from its driver gets a chain of
# buf_8 repeaters, one every 1,000 um along the net's L path: fifo_room
# reached the register file's new gate 4.8 mm away with 7.9 ns of slew
# unbuffered (first trial of this stage)
set dbu [$block getDbUnitsPerMicron]
set step [expr {1000 * $dbu}]
set repeaters 0
foreach name $eco_added_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source $other
      }
    }
    if {$source eq ""} {
      continue
    }
    lassign [$source getAvgXY] found from_x from_y
    lassign [$iterm getAvgXY] found to_x to_y
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set along $step} {$along < $distance - $step / 2} {incr along $step} {
      set run_x [expr {abs($to_x - $from_x)}]
      if {$along <= $run_x} {
        set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
        set y $from_y
      } else {
        set x $to_x
        set rest [expr {$along - $run_x}]
        set y [expr {$from_y + ($to_y > $from_y ? $rest : -$rest)}]
      }
      incr repeaters
      set driver_net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $driver_net -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco1_repeater_$repeaters -net_name eco1_repeater_${repeaters}_net
      # insert_buffer may append a number to both names, so they are read back
      set new_net [$iterm getNet]
      foreach other [$new_net getITerms] {
        if {[$other isOutputSignal]} {
          lappend eco_added_cells [[$other getInst] getName]
        }
      }
      lappend eco_nets [$new_net getName]
      utl::info FLW 63 [format "eco: %s, %.0f um from its driver, repeater %d at %.0f %.0f" [get_full_name $pin] \
        [expr {double($distance) / $dbu}] $repeaters [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
utl::info FLW 64 "eco: $repeaters repeaters"

# a diode beside each listed input pin whose net breaks the kit's antenna
# rule in release 1.0's GDS (scripts/check_antenna.py): the axi_araddr[3]
# port net into hold3728/A reaches a cumulative ratio of 201.9 through
# Metal5 against 200, with no diode on the net. signoff's antenna check,
# on the router's view, passes it.
set diodes 0
set diode_master [$db findMaster sg13g2_antennanp]
foreach pin_name [split [string trim $::env(ECO_DIODE_PINS)]] {
  lassign [split $pin_name /] inst_name term_name
  set sink [$block findInst $inst_name]
  if {$sink eq "NULL" || [$sink findITerm $term_name] eq "NULL"} {
    error "eco: no pin $pin_name for a diode"
  }
  set iterm [$sink findITerm $term_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $pin_name is on no net"
  }
  incr diodes
  set diode [odb::dbInst_create $block $diode_master eco1_diode_$diodes]
  lassign [$iterm getAvgXY] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend eco_added_cells [$diode getName]
  lappend eco_nets [$net getName]
  utl::info FLW 66 "eco: diode [$diode getName] on [$net getName] beside $pin_name"
}
utl::info FLW 67 "eco: $diodes antenna diodes"
global_connect

# fill cells give way around each new cell: two rows above and below, and
# 12 um either side, are enough for the legaliser to find a site nearby
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    dict lappend fill_rows [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set freed 0
foreach name $eco_added_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set reach [expr {12 * [$block getDbUnitsPerMicron] + [[$inst getMaster] getWidth]}]
  set row [expr {$y / $row_height}]
  for {set r [expr {$row - 2}]} {$r <= $row + 2} {incr r} {
    if {![dict exists $fill_rows $r]} {
      continue
    }
    foreach fill [dict get $fill_rows $r] {
      lassign $fill x_min x_max fill_name
      if {$x_min < $x + $reach && $x_max > $x - $reach} {
        set fill_inst [$block findInst $fill_name]
        if {$fill_inst ne "NULL"} {
          odb::dbInst_destroy $fill_inst
          incr freed
        }
      }
    }
  }
}
utl::info FLW 61 "eco: $freed fill cells removed around the new cells"

# only new cells move
set locked {}
foreach name $unchanged {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# setup of the new cones, on placement estimates: only new cells are sized
# or buffered, since every other cell and net is dont_touch for the repair.
# The copies come from the new netlist at the sizes of synthesis, and the
# cone's last gate drove the wire to the bridge from an a21oi_1 with 0.87 ns
# of slew, where the old cone's root was an a21oi_2 (-0.12 ns at the slow
# corner at sign-off, second trial of this stage).
set added_names [dict create]
foreach name $eco_added_cells {
  dict set added_names $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set new_net_names [dict create]
foreach name $eco_nets {
  if {[string match *eco1_* $name]} {
    dict set new_net_names $name 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
estimate_parasitics -placement
report_checks -path_delay max -to [get_pins u_bridge/core_response_held*/D] -group_path_count 3 \
  -endpoint_path_count 1 -digits 3
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
foreach object $held {
  $object setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend eco_added_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend eco_nets [[$iterm getNet] getName]
      }
    }
    incr repaired
  }
}
utl::info FLW 65 "eco: $repaired cells from the setup repair"
set eco_nets [lsort -unique $eco_nets]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_checks -path_delay max -to [get_pins u_bridge/core_response_held*/D] -group_path_count 3 \
  -endpoint_path_count 1 -digits 3

# wires of the nets whose pins changed or moved
set destroyed 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr destroyed
}
utl::info FLW 62 "eco: $destroyed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco1_antennas.log
if {![design_is_routed]} {
  error "eco: the top has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
