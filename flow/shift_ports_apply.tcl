# delay cells ahead of the output port buffers that flow/shift_ports.tcl
# found within its margin of a shift hold miss. A port read at both corners
# takes the cell for the larger need. Delay per cell, from the kit's Liberty
# at light load: dlygate4sd1_1 0.10 ns fast and 0.30 ns slow, dlygate4sd2_1
# 0.15 and 0.38, dlygate4sd3_1 0.30 and 0.68.
namespace eval shift_ports {
  variable needs [dict create]
  variable limits {fast {0.10 0.15} slow {0.25 0.35}}
}

proc hold_port {port buffer corner need} {
  variable shift_ports::needs
  variable shift_ports::limits
  lassign [dict get $shift_ports::limits $corner] first second
  if {$need <= $first} {
    set rank 1
  } elseif {$need <= $second} {
    set rank 2
  } else {
    set rank 3
  }
  set key [list $port $buffer]
  if {![dict exists $shift_ports::needs $key] || [dict get $shift_ports::needs $key] < $rank} {
    dict set shift_ports::needs $key $rank
  }
}

proc shift_ports::read {files} {
  foreach file $files {
    if {![file exists $file]} {
      utl::error FLW 100 "shift ports: no file $file"
    }
    source $file
  }
}

proc shift_ports::apply {} {
  variable needs
  set count 0
  set inserted 0
  dict for {key rank} $needs {
    lassign $key port buffer_pin
    set input [get_pins $buffer_pin]
    if {[llength $input] != 1} {
      utl::error FLW 101 "shift ports: no pin $buffer_pin ahead of $port"
    }
    set buffer [file dirname $buffer_pin]
    set cell sg13g2_dlygate4sd${rank}_1
    set iterm [sta::sta_to_db_pin $input]
    lassign [$iterm getAvgXY] found x y
    incr count
    while {[[ord::get_db_block] findInst shift_port_$count] ne "NULL"} {
      incr count
    }
    insert_buffer -buffer_cell $cell -net [get_name [get_nets -of_objects $input]] -load_pins $input \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name shift_port_$count -net_name shift_port_${count}_net
    incr inserted
    utl::info FLW 102 "shift ports: $cell ahead of $buffer for $port"
  }
  return $inserted
}
