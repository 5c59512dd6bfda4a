# the smoother's stages in the east column beside u_wave1 and the pin
# channel, as the floorplan plan has it. Left free, the placer put the sample
# stage in the pin channel and the smooth stage north of u_template, and the
# adders between them were routed round the macro stack (ccp_channel_route3:
# -2.38 ns, nets of up to 1.6 mm). The finder takes the registered output
# word, so the one crossing to the north band is then a register-to-register
# path. A region serves no better: the global placer keeps every other cell
# out of it and charged it more fixed area than it held (GPL-0301). So after
# global placement the smoother's registers, clock gates and the logic that
# feeds nothing else move into the box, and detailed placement moves the
# cells they cover. The registers at the SRAM outputs and their clock gates
# stay out, since they stand at their pins.
#
# The legalization packs the north end of the box, where the reader and the
# marker stand, to about 100%. Placing those cells again did not serve: an
# incremental global placement finds every cell placed and does nothing
# (GPL-0156); with the covered cells unplaced it moved the whole channel and
# filled the pin channels, and global routing overflowed over the macros
# (778 to 1,846 overflows); with the cells outside the box held it diverged
# (GPL-0305).
set block [ord::get_db_block]
set core [$block getCoreArea]
set waves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_wave* [$inst getName]]} {
    lappend waves $inst
  }
}
set waves [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $waves]
set wave_east 0
foreach inst $waves {
  set wave_east [expr {max($wave_east, [[$inst getBBox] xMax])}]
}

proc is_state {inst} {
  return [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp)} [[$inst getMaster] getName]]
}
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_smoother.* $name] && ![string match u_smoother.read_word* $name] \
      && ![string match u_smoother.u_read_gate* $name]} {
    dict set members $name $inst
  }
}
set registers [dict size $members]
# logic joins when every load it drives is already a member
set grown 1
while {$grown} {
  set grown 0
  foreach inst [dict values $members] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        if {[dict exists $members [$driver getName]] || [[$driver getMaster] isBlock] || [is_state $driver]} {
          continue
        }
        set private 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]] > 0} {
            set private 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set private 0
            }
          }
        }
        if {$private} {
          dict set members [$driver getName] $driver
          set grown 1
        }
      }
    }
  }
}
set members [dict values $members]
set area 0.0
foreach inst $members {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}

# the box: the east column from the foot of u_wave0 north, as tall as the
# members need at a density of 0.27. At 0.6 and at 0.45 the column beside
# u_wave1, which the reader and the ring writer share, overflowed at global
# route (channel trials after ccp_channel_route3). At 0.38 from the top of
# u_wave0 (ccp_channel_route4) the box filled solid once the reader and the
# ring writer joined it, the global route took the reader's nets round by
# the macro stack (up to 150 fF on a NOR2 of size 1, -1.92 ns), and the
# column beside u_wave0 stayed empty; this box takes that column as well.
set smoother_density $::env(CHANNEL_SMOOTHER_DENSITY)
set row_height [ord::microns_to_dbu 3.78]
set x_min [expr {$wave_east + [ord::microns_to_dbu 12.0]}]
set x_max [$core xMax]
if {$::env(CHANNEL_SMOOTHER_FOOT) eq "wave0_top"} {
  set foot [[[lindex $waves 0] getBBox] yMax]
} else {
  set foot [[[lindex $waves 0] getBBox] yMin]
}
set y_min [expr {[$core yMin] + int(ceil(double($foot - [$core yMin]) / $row_height)) * $row_height}]
set y_max [expr {$y_min + int($area / ($smoother_density * ($x_max - $x_min)))}]
set y_max [expr {$y_min + int(ceil(double($y_max - $y_min) / $row_height)) * $row_height}]

# members keep their order in x and in y, evenly spread in x. In y they
# follow the room that the other cells leave in each band of ten rows up to
# a density of 0.75. Spread evenly, they took the band at the north end of
# the box, where the reader and the marker stand, to 100% after legalization
# (the marker missed by 1.34 ns at global route, 0.65 ns with this spread,
# which still leaves that band at 96 to 99%).
set count [llength $members]
set rank 0
foreach entry [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] }]] {
  set new_x([lindex $entry 0]) [expr {$x_min + int(($x_max - $x_min) * ($rank + 0.5) / $count)}]
  incr rank
}

set band_height [expr {10 * $row_height}]
set bands [expr {int(ceil(double($y_max - $y_min) / $band_height))}]
set member_names [dict create]
foreach inst $members {
  dict set member_names [$inst getName] 1
}
for {set band 0} {$band < $bands} {incr band} {
  set occupied($band) 0.0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $member_names [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$center_x < $x_min || $center_x > $x_max || $center_y < $y_min || $center_y >= $y_min + $bands * $band_height} {
    continue
  }
  set band [expr {($center_y - $y_min) / $band_height}]
  set occupied($band) [expr {$occupied($band) + [$box getDX] * double([$box getDY])}]
}
set room_total 0.0
for {set band 0} {$band < $bands} {incr band} {
  set room($band) [expr {max(0.0, 0.75 * ($x_max - $x_min) * double($band_height) - $occupied($band))}]
  set room_total [expr {$room_total + $room($band)}]
}
if {$room_total < $area} {
  utl::error FLW 82 [format "smoother: %.0f um2 of room in the box for %.0f um2 of members" \
    [expr {$room_total / 1e6}] [expr {$area / 1e6}]]
}

set rank 0
set band 0
set before 0.0
foreach entry [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 1] }]] {
  set target [expr {$room_total * ($rank + 0.5) / $count}]
  while {$band < $bands - 1 && $before + $room($band) < $target} {
    set before [expr {$before + $room($band)}]
    incr band
  }
  set new_y([lindex $entry 0]) [expr {$y_min + $band * $band_height + int($band_height * ($target - $before) / $room($band))}]
  incr rank
}
foreach inst $members {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {min($new_x($inst), $x_max - $width)}] [expr {min($new_y($inst), $y_max - $height)}]
}
utl::info FLW 51 [format "smoother: %d registers and clock gates, %d logic cells, %.0f um2, into x %.1f to %.1f, y %.1f to %.1f um" \
  $registers [expr {$count - $registers}] [expr {$area / 1e6}] [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $x_max] \
  [ord::dbu_to_microns $y_min] [ord::dbu_to_microns $y_max]]
