# applies the delay-cell swaps that shift_measure.tcl read on the routed top
# and the leaf-group lifts that clock_measure.tcl read there to the tree's
# database, from which global and detailed route run again
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] shift_procs.tcl]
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
# a removed cell's loads move to its input net, and the cell and its output
# net go
set removals 0
proc remove {name master} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 79 "shift remove: no cell $name in 4_cts.odb"
  }
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 71 "shift remove: $name is [[$inst getMaster] getName], not $master"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  # the clock cells are dont_touch since the tree step, which a reconnection
  # refuses (ODB-0370), so each is released around it
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
  incr ::removals
  utl::info FLW 69 "shift remove: $name ($master)"
}
# data pins that miss shift hold on the first route, applied below
set ::hold_pins {}
proc hold_pin {pin need} {
  lappend ::hold_pins [list $pin $need]
}
source $::env(RESULTS_DIR)/5_4_shift_swaps.tcl
utl::info FLW 73 "shift swap: $swaps delay cells swapped and $removals removed in 4_cts.odb"

# each lift puts a delay cell ahead of the input of the group's buffer, so
# that only the group's registers move, and the cell is chosen from the
# placement estimate of what it adds, which holds no wire longer than the
# few microns to the buffer
set ::lifts {}
proc lift {driver registers mean gap} {
  set inst [[ord::get_db_block] findInst $driver]
  if {$inst eq "NULL"} {
    utl::error FLW 74 "clock lift: no cell $driver in 4_cts.odb"
  }
  lappend ::lifts [list $inst $registers $gap]
}
source $::env(RESULTS_DIR)/5_4_clock_lifts.tcl

# output ports within 0.1 ns of a shift hold miss (shift_ports.tcl), and
# register pins within it at the fast corner, which shift_measure.tcl does
# not read; a pin named twice keeps its larger need
source [file join [file dirname [info script]] .. shift_ports_apply.tcl]
shift_ports::read [list $::env(RESULTS_DIR)/5_4_shift_ports.fast.tcl $::env(RESULTS_DIR)/5_4_shift_ports.slow.tcl]
set port_delays 0
set needs [dict create]
foreach entry $::hold_pins {
  lassign $entry pin_name need
  if {![dict exists $needs $pin_name] || [dict get $needs $pin_name] < $need} {
    dict set needs $pin_name $need
  }
}
set ::hold_pins {}
dict for {pin_name need} $needs {
  lappend ::hold_pins [list $pin_name $need]
}

# weak gates driving long wires on func setup paths (setup_measure.tcl)
set ::setup_buffers {}
proc setup_buffer {pin} {
  lappend ::setup_buffers $pin
}
set ::clock_buffers {}
proc clock_buffer {net pins} {
  lappend ::clock_buffers [list $net $pins]
}
source $::env(RESULTS_DIR)/5_4_setup_fixes.tcl
set setup_count 0

if {[llength $::lifts] > 0 || [llength $::hold_pins] > 0 || [dict size $shift_ports::needs] > 0
    || [llength $::setup_buffers] > 0 || [llength $::clock_buffers] > 0} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FUNC_SDC)
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] .. rc.tcl]
  estimate_parasitics -placement

  # a delay cell ahead of each data pin that missed shift hold on the first
  # route (shift_measure.tcl), placed at the pin
  set count 0
  foreach entry $::hold_pins {
    lassign $entry pin_name need
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      utl::error FLW 90 "shift hold: no pin $pin_name in 4_cts.odb"
    }
    if {$need > 0.3} {
      set cell sg13g2_dlygate4sd2_1
    } elseif {$need > 0.12} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects $pin]] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name shift_hold_[incr count] \
      -net_name shift_hold_${count}_net
    utl::info FLW 91 [format "shift hold: %s, %s for %.3f ns" $pin_name $cell $need]
  }

  set port_delays [shift_ports::apply]

  # a buf_8 beside each listed gate drives all of its loads
  foreach pin_name $::setup_buffers {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      utl::error FLW 123 "setup buffer: no pin $pin_name in 4_cts.odb"
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr setup_count
    while {[$block findInst setup_buffer_$setup_count] ne "NULL"} {
      incr setup_count
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_name $net] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name setup_buffer_$setup_count \
      -net_name setup_buffer_${setup_count}_net
    utl::info FLW 124 "setup buffer: setup_buffer_$setup_count after $pin_name, [llength $loads] loads"
  }

  # a buf_8 at the centre of each cluster of a slow clock net's loads;
  # the tree's database may hang a cluster on other leaf nets than the routed
  # one does, so the pins are grouped by their net here
  set clock_count 0
  foreach entry $::clock_buffers {
    lassign $entry net_name pin_names
    set groups [dict create]
    foreach pin_name $pin_names {
      set pin [get_pins $pin_name]
      if {[llength $pin] != 1} {
        utl::error FLW 126 "clock buffer: no pin $pin_name in 4_cts.odb"
      }
      dict lappend groups [get_name [get_nets -of_objects $pin]] $pin
    }
    dict for {group_net pins} $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      incr clock_count
      while {[$block findInst clock_slew_$clock_count] ne "NULL"} {
        incr clock_count
      }
      # insert_buffer appends a number to the names it is given
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net $group_net -load_pins $pins \
        -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]] \
        -buffer_name clock_slew_$clock_count -net_name clock_slew_${clock_count}_net]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      utl::info FLW 127 "clock buffer: [$buffer getName] on $group_net, [llength $pins] loads (routed on $net_name)"
    }
  }

  set longer [dict create sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 ""]
  set shorter [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
    sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_2 ""]
  set edits {}
  set count 0
  foreach entry $::lifts {
    lassign $entry inst registers gap
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] != $registers} {
      utl::error FLW 75 "clock lift: [$inst getName] drives [llength $loads] pins in 4_cts.odb, $registers measured"
    }
    set before [mean_arrival $loads]
    if {$gap > 0.45} {
      set cell sg13g2_dlygate4sd2_1
    } elseif {$gap > 0.2} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    set name clock_lift_[incr count]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [get_pins [$inst getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    $inst setDoNotTouch 1
    # the new cell's and net's names take a number, so both are found from
    # the buffer's input
    set net [$input getNet]
    $net setSigType CLOCK
    set name ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
      }
    }
    lappend edits [list $name $loads $before $gap]
  }
  # each cell that lands its group more than 0.06 ns off its gap is swapped
  # for the next longer or shorter one while that lands nearer
  estimate_parasitics -placement
  set changed 0
  foreach edit $edits {
    lassign $edit name loads before gap
    for {set step 0} {$step < 3} {incr step} {
      set master [[[$block findInst $name] getMaster] getName]
      set off [expr {[mean_arrival $loads] - $before - $gap}]
      if {abs($off) <= 0.06} {
        break
      }
      if {$off > 0} {
        set next [dict get $shorter $master]
      } else {
        set next [dict get $longer $master]
      }
      if {$next eq ""} {
        break
      }
      replace_cell $name $next
      if {abs([mean_arrival $loads] - $before - $gap) >= abs($off)} {
        replace_cell $name $master
        break
      }
      incr changed
    }
  }
  utl::info FLW 76 "clock lift: $changed cells changed after the first estimate"
  estimate_parasitics -placement
  foreach edit $edits {
    lassign $edit name loads before gap
    utl::info FLW 77 [format "clock lift: %s %s, %d registers, %.3f ns added for %.3f" $name \
      [[[$block findInst $name] getMaster] getName] [llength $loads] [expr {[mean_arrival $loads] - $before}] $gap]
  }
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}
utl::info FLW 78 "clock lift: [llength $::lifts] leaf groups lifted, [llength $::hold_pins] data pins and $port_delays output ports delayed, [llength $::setup_buffers] gates and [llength $::clock_buffers] clock-load clusters buffered in 4_cts.odb"
write_db $::env(RESULTS_DIR)/4_cts.odb
