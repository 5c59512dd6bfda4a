source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of { block master_name } {
  set names {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

# channels west to east along the south edge, u_ch0 first
set channels [instances_of $block ccp_channel]
if { [llength $channels] != 4 } {
  utl::error FLW 4 "expected 4 instances of ccp_channel, found [llength $channels]"
}
set channel_master [[lindex $channels 0] getMaster]
set channel_width [expr { [$channel_master getWidth] / double($dbu) }]
set channel_height [expr { [$channel_master getHeight] / double($dbu) }]
lassign [top_outline $channel_width $channel_height] die_width die_height notch_x notch_y

# each origin goes down to the site grid, so that no gap is wider than 30 um
set site [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]
set x [expr { ceil($::west_margin / $site) * $site }]
foreach inst $channels {
  place_macro -macro_name [$inst getName] -location [list $x $::south_margin] -orientation R0
  set x [expr { floor(($x + $channel_width + $::channel_gap) / $site) * $site }]
}

# readout SRAMs above the notch, mirrored so that their pins face north into a
# 200 um band for the arbiter, drift conversion and packer below the readout pins
set sram_top [expr { $die_height - $::north_margin - 200.0 }]
set x [expr { $notch_x + 60.0 }]
foreach master_name {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  foreach inst [instances_of $block $master_name] {
    set master [$inst getMaster]
    set height [expr { [$master getHeight] / double($dbu) }]
    place_macro -macro_name [$inst getName] -location [list $x [expr { $sram_top - $height }]] -orientation MX
    set x [expr { $x + [$master getWidth] / double($dbu) + 60.0 }]
  }
}
