# the channel abstract carries no antenna figures, so check_antennas cannot see
# the gates inside it: put a diode beside each channel input, and beside each gate
# that a channel output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_diodes 0
proc add_diode { block diode net x y } {
  set inst [odb::dbInst_create $block $diode "antenna_channel_$::antenna_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::antenna_diodes
}
foreach channel [$block getInsts] {
  if { [[$channel getMaster] getName] ne "ccp_channel" } {
    continue
  }
  set outline [$channel getBBox]
  foreach iterm [$channel getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm getIoType] eq "INPUT" } {
      lassign [$iterm getAvgXY] found x y
      if { $y > ([$outline yMin] + [$outline yMax]) / 2 } {
        add_diode $block $diode $net $x [expr { [$outline yMax] + 2 * $dbu }]
      } else {
        add_diode $block $diode $net $x [expr { [$outline yMin] - 6 * $dbu }]
      }
    } else {
      foreach sink [$net getITerms] {
        if { [$sink getInst] ne $channel && [$sink getIoType] eq "INPUT" } {
          lassign [[$sink getInst] getLocation] x y
          add_diode $block $diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 5 "$::antenna_diodes antenna diodes beside the channel pins"
detailed_placement
check_placement
global_connect
