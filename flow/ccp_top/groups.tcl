source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ccp_channel" } {
    lappend channel_boxes [list [[$inst getBBox] xMin] [$inst getBBox]]
    set channel_master [$inst getMaster]
  }
}
set channel_boxes [lsort -integer -index 0 $channel_boxes]
set first_channel [lindex $channel_boxes 0 1]
set last_channel [lindex $channel_boxes end 1]
set strip_bottom [$last_channel yMax]
lassign [top_outline [expr { [$channel_master getWidth] / double($dbu) }] \
  [expr { [$channel_master getHeight] / double($dbu) }]] die_width die_height notch_x notch_y

# global placement diverges with any exclusive region on this polygon die (GPL-0304:
# every region is charged the notch as fixed area), so the groups are moved after
# global placement instead. Members keep their order in x and in y and are spread
# evenly over their area, and detailed placement legalizes them.
proc members_of { block name patterns } {
  set members {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        lappend members $inst
        break
      }
    }
  }
  if { [llength $members] == 0 } {
    utl::warn FLW 2 "group $name: no instance matches $patterns"
  }
  return $members
}

# the other side of an area that holds the members at the given density
proc length_for { members side density } {
  set area 0.0
  foreach inst $members {
    set area [expr { $area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) }]
  }
  return [expr { round($area / ($density * $side)) }]
}

proc spread_into { name members box } {
  lassign $box x_min y_min x_max y_max
  set count [llength $members]
  if { $count == 0 } {
    return
  }
  set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] }]]
  set by_y [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 1] }]]
  set rank 0
  foreach entry $by_x {
    set new_x([lindex $entry 0]) [expr { $x_min + int(($x_max - $x_min) * ($rank + 0.5) / $count) }]
    incr rank
  }
  set rank 0
  foreach entry $by_y {
    set new_y([lindex $entry 0]) [expr { $y_min + int(($y_max - $y_min) * ($rank + 0.5) / $count) }]
    incr rank
  }
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr { min($new_x($inst), $x_max - $width) }] [expr { min($new_y($inst), $y_max - $height) }]
  }
  utl::info FLW 1 "group $name: $count instances moved into [format {%.0f x %.0f um} \
    [expr { ($x_max - $x_min) / 1000.0 }] [expr { ($y_max - $y_min) / 1000.0 }]]"
}

# AXI slave, bridge, register file and counters at the west end of the north strip
set strip_low [expr { $strip_bottom + 10 * $dbu }]
# at a lower density than the relays, since the 230 west pins and the hold
# buffers of the bridge crossings share this end of the strip; at 0.35 the
# south-west corner, where the channels' read-back data comes in, overflowed
# by 3 at global route once each channel output had its own buffer
set members [members_of $block control {u_axi_slave/* u_bridge/* u_regfile/* u_counters/*}]
set length [length_for $members [expr { [$core yMax] - $strip_low }] 0.3]
spread_into control $members [list [$core xMin] $strip_low [expr { [$core xMin] + $length }] [$core yMax]]

# record relays of u_ch0 and u_ch1 at the east end of the strip: their ready to the
# channel is registered, while the arbiter's ready into them is not, so the long wire
# belongs on the channel side
set members [members_of $block relays {u_relay0/* u_relay1/*}]
set length [length_for $members [expr { [$core yMax] - $strip_low }] 0.5]
set east_end [$last_channel xMax]
spread_into relays $members [list [expr { $east_end - $length }] $strip_low $east_end [$core yMax]]

# arbiter, drift conversion, packer and readout above the notch, in a band over the
# pins of the readout SRAMs
set sram_west [$core xMax]
set sram_east 0
set sram_top 0
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    set sram_west [expr { min($sram_west, [$box xMin]) }]
    set sram_east [expr { max($sram_east, [$box xMax]) }]
    set sram_top [expr { max($sram_top, [$box yMax]) }]
  }
}
set members [members_of $block readout {u_arbiter/* u_drift/* u_t2d/* u_packer/* u_rdo_write/* u_rdo_fifo/* u_rdo_read/*}]
set readout_low [expr { $sram_top + 10 * $dbu }]
# a lower density there leaves room for the SRAM pins' own wires
set band [length_for $members [expr { $sram_east - $sram_west }] 0.3]
set readout_high [expr { min([$core yMax], $readout_low + $band) }]
spread_into readout $members [list $sram_west $readout_low $sram_east $readout_high]

# adc_dclk side of the timestamp reset in the south margin, west of the adc_dclk pin,
# which keeps the pin's own neighbourhood free for the root of the adc_dclk spine
set middle [expr { ([$first_channel xMin] + [$last_channel xMax]) / 2 }]
set members [members_of $block margin \
  {u_ts_reset/u_toggle_sync/* u_ts_reset/*toggle_last* u_ts_reset/*ts_sync* u_ts_adc_reset_sync/*}]
spread_into margin $members [list [expr { $middle - 130 * $dbu }] [$core yMin] [expr { $middle - 30 * $dbu }] \
  [$first_channel yMin]]

# the adc_dclk root mux beside its pin, so that the spine starts in the south
# margin; the placer pulls it north towards scan_clk and test_mode otherwise
set adc_mux [$block findInst u_adc_clk_mux/u_cell]
set adc_pin [[$block findBTerm adc_dclk] getBBox]
$adc_mux setLocation [expr { ([$adc_pin xMin] + [$adc_pin xMax]) / 2 }] [$core yMin]
