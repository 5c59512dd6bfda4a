set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pin_layer Metal4
set pin_size {0.20 1.00}
set track 0.48

proc snap_to_track {x} {
  return [expr {round($x / 0.48) * 0.48}]
}

# south edge, the adc bus and ts_sync centred on adc_dclk
set south_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {adc_data*} $name]} {
    lappend south_names $name
  }
}
set south_names [lsort -dictionary $south_names]
set half [expr {[llength $south_names] / 2}]
set south_order [concat [lrange $south_names 0 [expr {$half - 1}]] adc_dclk ts_sync [lrange $south_names $half end]]

set south_pitch 4.80
set south_start [expr {$die_width / 2 - $south_pitch * ([llength $south_order] - 1) / 2}]
set index 0
foreach name $south_order {
  set x [snap_to_track [expr {$south_start + $index * $south_pitch}]]
  place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  incr index
}

# north edge, with test and reset pins to the west, core_clk in the middle
# and the record port to the east
set north_groups {
  {test_mode scan_en scan_in* scan_out* adc_rst_n core_rst_n}
  {cfg_select cfg_write cfg_addr* cfg_wdata*}
  {core_clk}
  {cfg_rdata* run idle evt_*}
  {rec_valid rec_ready rec_data*}
}
set placed [concat $south_order]
set north_order {}
foreach group $north_groups {
  foreach pattern $group {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed && $name ni $north_order} {
        lappend matched $name
      }
    }
    lappend north_order {*}[lsort -dictionary $matched]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $placed && $name ni $north_order} {
    lappend north_order $name
  }
}

set north_margin 40.0
set north_pitch [expr {($die_width - 2 * $north_margin) / ([llength $north_order] - 1)}]
set index 0
foreach name $north_order {
  set x [snap_to_track [expr {$north_margin + $index * $north_pitch}]]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
  incr index
}
puts "pins: [llength $south_order] south, [llength $north_order] north"
