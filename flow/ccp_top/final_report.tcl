# the L-shaped core leaves obstructions that the database itself owns, and
# the final report's clean-up stops on them (ODB-1111); those stay, the rest go
rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_all
proc ::odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::odb::dbObstruction_destroy_all $obstruction
  }
}
