# applies the delay-cell swaps that shift_measure.tcl read on the routed top
# to the tree's database, from which global and detailed route run again
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set block [ord::get_db_block]
set swaps 0
proc swap {name from to} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "shift swap: no cell $name in 4_cts.odb"
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::error FLW 71 "shift swap: $name is [[$inst getMaster] getName], not $from"
  }
  set master [[ord::get_db] findMaster $to]
  $inst swapMaster $master
  incr ::swaps
  utl::info FLW 72 "shift swap: $name from $from to $to"
}
source $::env(RESULTS_DIR)/5_4_shift_swaps.tcl
utl::info FLW 73 "shift swap: $swaps delay cells swapped in 4_cts.odb"
write_db $::env(RESULTS_DIR)/4_cts.odb
