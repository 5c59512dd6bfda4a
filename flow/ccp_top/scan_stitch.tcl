# the top's own registers form chains 16 to 19, one clock each, stitched by
# location once global placement has given them a place
set block [ord::get_db_block]
set row_pitch [ord::microns_to_dbu 40.0]
set chain_of_mux {u_core_clk_mux 16 u_ctl_clk_mux 17 u_adc_clk_mux 18 u_link_clk_mux 19}
set clock_of_chain {16 core_clk 17 ctl_clk 18 adc_dclk 19 link_clk}

# every scan port meets a buffer beside its pin, and then an AND with
# test_mode, as the channels' scan ports have in the RTL, so that the port
# carries nothing in func
proc port_gate {block port input output name} {
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_buffer]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_2] ${name}_gate]
  set middle [odb::dbNet_create $block ${name}_gated]
  foreach inst [list $buffer $gate] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $middle
    [$gate findITerm A] connect $middle
    [$gate findITerm X] connect $output
  } else {
    [$gate findITerm A] connect $input
    [$gate findITerm X] connect $middle
    [$buffer findITerm A] connect $middle
    [$buffer findITerm X] connect $output
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# root clock mux behind a clock pin, through clock gates and buffers
proc clock_mux {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^(u_\w+_clk_mux)/} [$inst getName] -> mux]} {
      return $mux
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order in rows from north to south
proc serpentine {insts row_pitch} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {-($y / $row_pitch)}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# no chain ends on a synchronizer's first stage, which samples another
# domain, nor on a register whose output is already a port
proc can_end {inst} {
  if {[string match {*stage1*} [$inst getName]]} {
    return 0
  }
  return [expr {[llength [[[$inst findITerm Q] getNet] getBTerms]] == 0}]
}

# spare registers (spare_*) have their clock and scan pins tied and stay
# out of every chain; they are counted and listed apart
set chains [dict create 16 {} 17 {} 18 {} 19 {}]
set spares {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
    continue
  }
  set mux [clock_mux [$inst findITerm CLK]]
  if {![dict exists $chain_of_mux $mux]} {
    error "scan: [$inst getName] is clocked from '$mux', not from a root clock mux"
  }
  dict lappend chains [dict get $chain_of_mux $mux] $inst
}

puts "scan: [llength $spares] spare registers left out: [lsort -dictionary $spares]"

dict for {k members} $chains {
  set chain [serpentine $members $row_pitch]
  set index [llength $chain]
  while {[incr index -1] >= 0 && ![can_end [lindex $chain $index]]} {}
  if {$index < 0} {
    error "scan: chain $k has no register that can drive scan_out"
  }
  set tail [lindex $chain $index]
  set chain [linsert [lreplace $chain $index $index] end $tail]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_${k}_net"]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${k}_buffered"]
  port_gate $block $scan_in $port_net $previous scan_in_${k}
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low in the RTL until here
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_${k}_net"]
  $scan_out connect $port_net
  port_gate $block $scan_out $previous $port_net scan_out_${k}
  puts "scan: chain $k on [dict get $clock_of_chain $k] has [llength $chain] flops, ends at [[lindex $chain end] getName]"
}
