# Metal4 and Metal5 carry few signals under the grid, so they keep more of
# their tracks at global route than the placer's uniform 0.3 allows
set_global_routing_layer_adjustment Metal2-Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Metal2 to Metal4 over the SRAMs carry their supply pins and obstructions, and
# the router takes a net across the macro stack round by the east column
# anyway; blocking them here makes the global route, and the parasitics that
# repair reads from it, follow the same path. Each macro's pin edge stays open.
set block [ord::get_db_block]
set pin_clearance [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y_low [$box yMin]
  set y_high [$box yMax]
  if {[string match {*MX*} [$inst getOrient]]} {
    set y_high [expr {$y_high - $pin_clearance}]
  } else {
    set y_low [expr {$y_low + $pin_clearance}]
  }
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y_low [$box xMax] $y_high
  }
}
