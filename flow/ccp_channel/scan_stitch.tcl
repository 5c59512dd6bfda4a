# chains are stitched by location once the cells have a place
set block [ord::get_db_block]
set row_pitch [ord::microns_to_dbu 40.0]
set chain_clocks {adc_dclk core_clk core_clk core_clk}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A A0} {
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

# every port meets a buffer, beside its pin, before any register
proc port_buffer {block port input output name} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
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
set domains [dict create adc_dclk {} core_clk {}]
set spares {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from '$root', not from a channel clock"
  }
  dict lappend domains $root $inst
}

puts "scan: [llength $spares] spare registers left out: [lsort -dictionary $spares]"

# chain 0 takes the adc_dclk registers, and the core_clk registers are
# split into three bands of equal count from north to south
set core_sorted [serpentine [dict get $domains core_clk] $row_pitch]
set core_count [llength $core_sorted]
set chains [list [serpentine [dict get $domains adc_dclk] $row_pitch]]
for {set k 0} {$k < 3} {incr k} {
  set first [expr {$k * $core_count / 3}]
  set last [expr {($k + 1) * $core_count / 3 - 1}]
  lappend chains [serpentine [lrange $core_sorted $first $last] $row_pitch]
}

for {set k 0} {$k < 4} {incr k} {
  set chain [lindex $chains $k]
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
  port_buffer $block $scan_in $port_net $previous scan_in_${k}_buffer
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
  # the chain ends in the south and its port stands on the north edge: a
  # buffer beside the last register drives the wire north, which its Q
  # drove alone before (219 fF and 1.27 ns on u_adc_port.port_data[55] in
  # func, scan_out[0] -0.44 ns at the top in ccp_top_route4)
  set driven [odb::dbNet_create $block "scan_out_${k}_driven"]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] scan_out_${k}_driver]
  lassign [location [lindex $chain end]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $previous
  [$driver findITerm X] connect $driven
  port_buffer $block $scan_out $driven $port_net scan_out_${k}_buffer
  puts "scan: chain $k on [lindex $chain_clocks $k] has [llength $chain] flops, ends at [[lindex $chain end] getName]"
}
