# scan flops replace plain flops here, before the grid, because scan_replace
# and master swaps crash on IHP once the grid is built
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # each flop shifts into itself until the chains are stitched after placement
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    $q connect $q_net
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  [$scan_inst findITerm SCE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match sg13g2_slgcp* [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) stays without scan"
    incr left
  }
}
if {$left > 0} {
  error "scan: $left sequential cells have no scan twin"
}
