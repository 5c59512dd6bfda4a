source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] antenna.tcl]

# global route of the placed top, before the clock tree
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_place_congestion.rpt

# utilization over the L-shaped core: report_design_area divides by its bounding box
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [$box dx] * double([$box dy]) / $dbu / $dbu }]
}
set core_points [[$block getCoreAreaPolygon] getPoints]
set core_area 0.0
set corners [$core_points size]
for { set i 0 } { $i < $corners } { incr i } {
  set a [$core_points get $i]
  set b [$core_points get [expr { ($i + 1) % $corners }]]
  set core_area [expr { $core_area + ([$a getX] * double([$b getY]) - [$b getX] * double([$a getY])) / 2.0 }]
}
set core_area [expr { abs($core_area) / $dbu / $dbu }]
puts [format "core %.0f um2, rows %.0f um2, cells %.0f um2, macros %.0f um2" $core_area $row_area $cell_area $macro_area]
puts [format "utilization: cells over free rows %.1f%%, cells and macros over core %.1f%%" \
  [expr { 100.0 * $cell_area / $row_area }] [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end

# nets past the east end of u_ch3 in the north strip, by layer
set cut_x 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ccp_channel" && [[$inst getBBox] xMax] > $cut_x } {
    set cut_x [[$inst getBBox] xMax]
    set strip_bottom [[$inst getBBox] yMax]
  }
}
set strip_top [[$block getCoreArea] yMax]
set crossing [dict create]
set crossing_nets 0
foreach net [$block getNets] {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if { [$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMax] > $strip_bottom && [$box yMin] < $strip_top } {
      lappend layers [[$guide getLayer] getName]
    }
  }
  foreach layer [lsort -unique $layers] {
    dict incr crossing $layer
  }
  if { [llength $layers] > 0 } {
    incr crossing_nets
  }
}
set height [expr { ($strip_top - $strip_bottom) / double($dbu) }]
puts "strip cut at x [expr { $cut_x / double($dbu) }] um, y [expr { $strip_bottom / double($dbu) }] to [expr { $strip_top / double($dbu) }] um"
puts "strip nets crossing: $crossing_nets"
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set count [expr { [dict exists $crossing $layer] ? [dict get $crossing $layer] : 0 }]
  puts [format "strip %s: %d nets, %d tracks (%s)" $layer $count \
    [expr { int($height / [$tech_layer getPitch] * $dbu) }] [$tech_layer getDirection]]
}

# horizontal demand against capacity in each gcell, one track for each horizontal
# guide across it; the capacity is the tracks of Metal3 and Metal5 after the
# layer adjustments
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set horizontal {Metal3 0.5 Metal5 0.15}
set demand [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" } {
    continue
  }
  foreach guide [$net getGuides] {
    if { ![dict exists $horizontal [[$guide getLayer] getName]] } {
      continue
    }
    set box [$guide getBox]
    # a guide within one gcell only lands a via there
    if { [$box dx] <= [$box dy] } {
      continue
    }
    set column [expr { [lsearch -sorted -integer -bisect $grid_x [$box xMin]] }]
    set row [expr { [lsearch -sorted -integer -bisect $grid_y [$box yMin]] }]
    while { $column < [llength $grid_x] - 1 && [lindex $grid_x $column] < [$box xMax] } {
      dict incr demand "$column,$row"
      incr column
    }
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ccp_channel" } {
    lappend blocks [$inst getBBox]
  }
}
set csv [open $::env(REPORTS_DIR)/5_1_grt_place_congestion.csv w]
puts $csv "x0,y0,x1,y1,percent"
for { set row 0 } { $row < [llength $grid_y] - 1 } { incr row } {
  set y0 [lindex $grid_y $row]
  set y1 [lindex $grid_y [expr { $row + 1 }]]
  set capacity 0.0
  foreach { layer adjustment } $horizontal {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set capacity [expr { $capacity + ($y1 - $y0) / double($pitch) * (1.0 - $adjustment) }]
  }
  for { set column 0 } { $column < [llength $grid_x] - 1 } { incr column } {
    set x0 [lindex $grid_x $column]
    set x1 [lindex $grid_x [expr { $column + 1 }]]
    set covered 0
    foreach box $blocks {
      if { $x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax] } {
        set covered 1
      }
    }
    if { $covered || ![dict exists $demand "$column,$row"] } {
      continue
    }
    puts $csv [format "%.2f,%.2f,%.2f,%.2f,%.1f" [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
      [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }] \
      [expr { 100.0 * [dict get $demand "$column,$row"] / $capacity }]]
  }
}
close $csv

orfs_write_db $::env(RESULTS_DIR)/5_1_grt_place.odb
write_def $::env(RESULTS_DIR)/5_1_grt_place.def
