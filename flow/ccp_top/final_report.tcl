# the L-shaped core leaves obstructions that the database itself owns, and
# the final report's clean-up stops on them (ODB-1111); those stay, the rest go
rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all
proc ::odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::odb::dbObstruction_destroy_all $obstruction
  }
}

# cells that the clock and scan scripts create after the grid carry no
# supply connection until the rules are applied again, and global_connect
# skips dont_touch cells, which the clock cells are since the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
