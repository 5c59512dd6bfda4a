set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set row_height 3.78

# bands from the south edge, where R0 faces the pins south and MX north
set wave_master RM_IHPSG13_2P_256x32_c2_bm_bist
set template_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_x 10.08
set plan [list \
  u_wave0 $wave_master 120.0 R0 \
  u_wave1 $wave_master 287.0 MX \
  u_wave2 $wave_master 544.0 R0 \
  u_template $template_master 721.0 MX]

proc macro_instance {block master leaf} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set path [split [$inst getName] "/."]
    if {[lsearch -exact $path $leaf] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $leaf, found [llength $found]"
  }
  return [lindex $found 0]
}

set core_y [ord::dbu_to_microns [$core yMin]]
foreach {leaf master band orient} $plan {
  set inst [macro_instance $block $master $leaf]
  set rows [expr {ceil(($band - $core_y) / $row_height)}]
  set y [expr {$core_y + $rows * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient -exact
  puts "macro [$inst getName] at $macro_x $y $orient"
}
