source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
# every pin is 0.8 um long: at 0.6 an unconnected pin alone broke the
# 0.144 um2 minimum area of Metal2 and Metal3 (sign-off DRC, ccp_top_route3)
set dbu [$block getDbUnitsPerMicron]

# the channels are not placed yet: their pins follow from the outline and the abstract
set channel_master [[ord::get_db] findMaster ccp_channel]
set channel_width [expr { [$channel_master getWidth] / double($dbu) }]
set channel_height [expr { [$channel_master getHeight] / double($dbu) }]
lassign [top_outline $channel_width $channel_height] die_width die_height notch_x notch_y

proc pin_center_x { master pin_name } {
  set box [[lindex [[$master findMTerm $pin_name] getMPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}

# ADC data straight under each channel's own pins, so the south margin needs no jogs
for { set channel 0 } { $channel < 4 } { incr channel } {
  set origin [expr { $::west_margin + $channel * ($channel_width + $::channel_gap) }]
  for { set bit 0 } { $bit < 80 } { incr bit } {
    set x [expr { $origin + [pin_center_x $channel_master "adc_data\[$bit\]"] / $dbu }]
    place_pin -pin_name "adc_data_ch$channel\[$bit\]" -layer Metal2 -location [list $x 0.4] -pin_size {0.2 0.8} \
      -force_to_die_boundary
  }
}

# adc_dclk in the middle of the channel span, with its reset beside it
set middle [expr { $::west_margin + (4 * $channel_width + 3 * $::channel_gap) / 2.0 }]
place_pin -pin_name adc_dclk -layer Metal2 -location [list $middle 0.4] -pin_size {0.2 0.8} -force_to_die_boundary
place_pin -pin_name adc_rst_n -layer Metal2 -location [list [expr { $middle + 20.0 }] 0.4] -pin_size {0.2 0.8} \
  -force_to_die_boundary

proc port_names { block patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# west edge: control processor, resets and scan beside the north strip, top down,
# two Metal3 tracks apart so that all of them enter the strip straight
set y [expr { $die_height - 15.0 }]
foreach name [port_names $block {axi_aw* axi_w* axi_b* axi_ar* axi_r* ctl_clk_out ts_reset core_rst_n
                                  test_mode scan_clk scan_en scan_in* scan_out*}] {
  if { [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 16 } {
    continue
  }
  place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2} -force_to_die_boundary
  set y [expr { $y - 0.84 }]
}

# north edge: the chains of each channel straight above its own scan pins, so
# that no chain crosses the strip lengthwise
for { set channel 0 } { $channel < 4 } { incr channel } {
  set origin [expr { $::west_margin + $channel * ($channel_width + $::channel_gap) }]
  for { set bit 0 } { $bit < 4 } { incr bit } {
    set chain [expr { 4 * $channel + $bit }]
    foreach direction {in out} {
      set x [expr { $origin + [pin_center_x $channel_master "scan_$direction\[$bit\]"] / $dbu }]
      place_pin -pin_name "scan_$direction\[$chain\]" -layer Metal2 -location [list $x [expr { $die_height - 0.4 }]] \
        -pin_size {0.2 0.8} -force_to_die_boundary
    }
  }
}

# north edge: core_clk over the middle of the channel span, for an even tree to the
# four channel clock pins, and the readout port above the notch
place_pin -pin_name core_clk -layer Metal2 -location [list $middle [expr { $die_height - 0.4 }]] -pin_size {0.2 0.8} \
  -force_to_die_boundary
set x [expr { $notch_x + 150.0 }]
foreach name [port_names $block {link_clk link_rst_n rdo_ready rdo_valid rdo_data*}] {
  place_pin -pin_name $name -layer Metal2 -location [list $x [expr { $die_height - 0.4 }]] -pin_size {0.2 0.8} \
    -force_to_die_boundary
  set x [expr { $x + 4.8 }]
}

# a port that no rule above names would be left to chance
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED PLACED LOCKED} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 3 "ports without a place: $unplaced"
}
