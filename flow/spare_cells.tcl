# Spare-cell groups for later metal-only ECOs, shared by both levels.
#
# Sourced from a level's floorplan hook once macros are placed and rows are
# cut, and before the power grid, so that global_connect joins the spares to
# VDD and VSS like any other cell. Each group is placed near an anchor point
# given by the level's own script: the script searches the standard-cell
# rows (found by query, so the rows that cut_rows left around macros and
# their halos) for the nearest free box of the group's size that keeps clear
# of macros, placement blockages (soft and hard, the keep-outs), placed
# cells, the core's edge and the other groups. The cells are FIRM, so that
# neither global nor detailed placement moves them, and marked do-not-touch,
# so that buffer removal, repair and hold fixing leave them alone.
#
# Names are spare_<group>_<cell>_<index>, <cell> being the kit master without
# its sg13g2_ prefix and <index> counting from 0 within the group. Every
# input is tied to the group's own tie cells, the registers' data, scan data,
# scan enable and active-low reset to the tie-low net (held in reset), the
# other inputs split between the tie-low and tie-high nets. Outputs stay open.
#
# The registers' clock pins join the level's core_clk net: sign-off fails a
# register that no mode clocks ("registers clocked in no mode" in the
# constrained check of the placed channel with tied clock pins), and case
# analysis on the tied pins did not clear it. Held in reset, they never
# toggle. They stay out of the tree: spare::clocks_off takes their clock pins
# off the net before the tree is built, and spare::clocks_on joins each to the
# nearest leaf net of the built tree that has room under the fanout limit. As
# sinks of the tree builder they reshaped the channel's register tree (59 leaf
# buffers against none, 1,187 hold buffers against 627 without them, revision
# 2.0 trial build). Registers are not do-not-touch, since their clock pins
# move.

namespace eval spare {
  # the group's contents: master, count and the tie net of its inputs
  variable contents {
    sg13g2_sdfrbp_1 2 lo
    sg13g2_nand2_1 4 hi
    sg13g2_nor2_1 4 lo
    sg13g2_a21oi_1 2 hi
    sg13g2_o21ai_1 2 hi
    sg13g2_mux2_1 2 lo
    sg13g2_xor2_1 1 lo
    sg13g2_inv_1 4 hi
    sg13g2_buf_2 1 hi
    sg13g2_buf_4 2 hi
    sg13g2_dlygate4sd3_1 2 hi
    sg13g2_antennanp 1 lo
    sg13g2_tielo 1 tie
    sg13g2_tiehi 1 tie
  }
  variable cells_per_group 29
  # a group's rows are at most this wide (um); cells stand one site apart
  variable group_width 42.0
}

proc spare::micron {value} {
  return [ord::microns_to_dbu $value]
}

proc spare::overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# the group's cells in rows: a list of {master x_offset row} in dbu and rows
proc spare::layout {site_width} {
  variable contents
  variable group_width
  set db [ord::get_db]
  set limit [micron $group_width]
  set x 0
  set row 0
  set slots {}
  set row_width 0
  foreach {name count tie} $contents {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare: no master $name in the libraries"
    }
    for {set i 0} {$i < $count} {incr i} {
      set width [$master getWidth]
      if {$x > 0 && $x + $width > $limit} {
        set row_width [expr {max($row_width, $x)}]
        incr row
        set x 0
      }
      lappend slots [list $name $x $row]
      set x [expr {$x + $width + $site_width}]
    }
  }
  set row_width [expr {max($row_width, $x)}]
  return [list $slots [expr {$row + 1}] $row_width]
}

# free boxes and the rows that can hold a group: returns {rows obstacles}
proc spare::survey {block macro_margin core_margin} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set obstacles {}
  set margin [micron $macro_margin]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set edge [micron $core_margin]
  set inner [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
    [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]
  return [list $rows $obstacles $inner]
}

# the nearest place for a group of n_rows rows and the given width to the
# anchor (dbu): {x y orientation_of_first_row} or {} when nothing fits
proc spare::find_place {rows obstacles inner anchor n_rows width height spacing} {
  lassign $anchor ax ay
  lassign $inner cx0 cy0 cx1 cy1
  # row segments by their lower edge
  set by_y [dict create]
  foreach row $rows {
    lassign $row y x0 x1 orient site
    dict lappend by_y $y [list $x0 $x1 $orient $site]
  }
  set best {}
  set best_distance inf
  foreach y [lsort -integer [dict keys $by_y]] {
    set dy [expr {abs($y + $n_rows * $height / 2 - $ay)}]
    if {$dy >= $best_distance} {
      continue
    }
    if {$y < $cy0 || $y + $n_rows * $height > $cy1} {
      continue
    }
    # the segments of the group's rows that overlap in x
    set spans [dict get $by_y $y]
    set ok 1
    for {set r 1} {$r < $n_rows} {incr r} {
      if {![dict exists $by_y [expr {$y + $r * $height}]]} {
        set ok 0
        break
      }
    }
    if {!$ok} {
      continue
    }
    foreach span $spans {
      lassign $span x0 x1 orient site
      set lo [expr {max($x0, $cx0)}]
      set hi [expr {min($x1, $cx1) - $width}]
      if {$hi < $lo} {
        continue
      }
      # x on the site grid of this segment, nearest the anchor first
      set ideal [expr {$ax - $width / 2}]
      set ideal [expr {min(max($ideal, $lo), $hi)}]
      set ideal [expr {$x0 + (($ideal - $x0) / $site) * $site}]
      set step [expr {$site * 5}]
      for {set k 0} {$k < 2000} {incr k} {
        set offset [expr {(($k + 1) / 2) * $step * (($k % 2) ? 1 : -1)}]
        set x [expr {$ideal + $offset}]
        if {$x < $lo || $x > $hi} {
          if {$ideal - (($k + 2) / 2) * $step < $lo && $ideal + (($k + 2) / 2) * $step > $hi} {
            break
          }
          continue
        }
        set distance [expr {hypot($x + $width / 2 - $ax, $y + $n_rows * $height / 2 - $ay)}]
        if {$distance >= $best_distance} {
          continue
        }
        set box [list [expr {$x - $spacing}] [expr {$y - $spacing}] \
          [expr {$x + $width + $spacing}] [expr {$y + $n_rows * $height + $spacing}]]
        # every row of the group lies inside one segment
        set inside 1
        for {set r 0} {$r < $n_rows && $inside} {incr r} {
          set found 0
          foreach other [dict get $by_y [expr {$y + $r * $height}]] {
            lassign $other o0 o1
            if {$x >= $o0 && $x + $width <= $o1} {
              set found 1
              break
            }
          }
          set inside $found
        }
        if {!$inside || [overlaps $box $obstacles]} {
          continue
        }
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# places the groups at the anchors, a list of {x y} in microns; returns the
# number of cells placed
proc spare::place_groups {anchors clock_net {macro_margin 30.0} {core_margin 10.0} {group_spacing 10.0}} {
  variable contents
  variable cells_per_group
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [survey $block $macro_margin $core_margin] rows obstacles inner
  if {[llength $rows] == 0} {
    error "spare: the block has no rows"
  }
  set site [lindex $rows 0 4]
  set height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
  lassign [layout $site] slots n_rows width
  set spacing [micron $group_spacing]
  set orient_at [dict create]
  foreach row $rows {
    dict set orient_at [lindex $row 0] [lindex $row 3]
  }
  set clock [$block findNet $clock_net]
  if {$clock eq "NULL"} {
    error "spare: no clock net $clock_net"
  }
  # supplies joined here, since global_connect skips do-not-touch cells
  set supplies [dict create]
  foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    dict set supplies $type $net
  }
  set placed 0
  set group 0
  foreach anchor $anchors {
    lassign $anchor ax ay
    set place [find_place $rows $obstacles $inner [list [micron $ax] [micron $ay]] \
      $n_rows $width $height $spacing]
    if {$place eq {}} {
      error "spare: no free place for group $group near $ax $ay"
    }
    lassign $place gx gy
    set lo [odb::dbNet_create $block "spare_${group}_lo"]
    set hi [odb::dbNet_create $block "spare_${group}_hi"]
    foreach net [list $lo $hi] {
      $net setSigType SIGNAL
    }
    set index [dict create]
    foreach slot $slots {
      lassign $slot name x row
      set cell [string range $name [string length sg13g2_] end]
      set i [expr {[dict exists $index $cell] ? [dict get $index $cell] : 0}]
      dict set index $cell [expr {$i + 1}]
      set inst_name "spare_${group}_${cell}_${i}"
      if {[$block findInst $inst_name] ne "NULL"} {
        error "spare: $inst_name exists already"
      }
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master $inst_name]
      set y [expr {$gy + $row * $height}]
      $inst setOrient [dict get $orient_at $y]
      $inst setLocation [expr {$gx + $x}] $y
      $inst setPlacementStatus FIRM
      set tie [lindex $contents [expr {[lsearch -exact $contents $name] + 2}]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        if {[dict exists $supplies $type]} {
          $iterm connect [dict get $supplies $type]
          $iterm setSpecial
          continue
        }
        if {$type ni {SIGNAL CLOCK}} {
          continue
        }
        if {$tie eq "tie"} {
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect [expr {$name eq "sg13g2_tielo" ? $lo : $hi}]
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {[$master isSequential] && [$mterm getName] eq "CLK"} {
            $iterm connect $clock
          } else {
            $iterm connect [expr {$tie eq "lo" ? $lo : $hi}]
          }
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr placed
    }
    # do-not-touch once connected: the database refuses a connection to such a net
    foreach net [list $lo $hi] {
      $net setDoNotTouch 1
    }
    # the next groups keep clear of this one
    lappend obstacles [list $gx $gy [expr {$gx + $width}] [expr {$gy + $n_rows * $height}]]
    puts [format "spare: group %d at %.2f %.2f (anchor %.1f %.1f, %d rows of up to %.2f um)" \
      $group [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] $ax $ay $n_rows [ord::dbu_to_microns $width]]
    incr group
  }
  if {$placed != $group * $cells_per_group} {
    error "spare: placed $placed cells in $group groups, expected $cells_per_group a group"
  }
  puts "spare: $group groups, $placed cells"
  return $placed
}

# takes the spare registers' clock pins off their net ahead of the tree
# builder; returns the number of pins
proc spare::clocks_off {} {
  set block [ord::get_db_block]
  set ::spare_clock_pins {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "spare: [$inst getName]/CLK is on no net"
    }
    lappend ::spare_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "spare: [llength $::spare_clock_pins] register clock pins held apart from the tree"
  return [llength $::spare_clock_pins]
}

# joins the clock pins taken off by spare::clocks_off, group by group,
# through a clock buffer of the group's own (clkbuf_spare_<group>, a buf_2
# beside the group's registers) to the nearest net of the built tree below
# their former net, reached through tree buffers, so never behind a clock
# gate. The net must have room under the fanout limit and a worst load slew
# of at most slew_limit ns (the session's slowest corner); nearness is the
# distance to the net's nearest pin, along which its wire runs. Returns the
# number of buffers. The buffer keeps the tree's long wire off the registers'
# clock pins: joined to tree nets directly, a spare register 124 um from the
# nearest pin of an upper net read 208 ps at typical against sign-off's 150
# ps (revision 2.0's first clean build), and the leaf nets near the groups
# were full.
proc spare::clocks_on {{fanout_limit 8} {slew_limit 0.12} {buffer_master sg13g2_buf_2} {repeat_distance 300.0}} {
  set block [ord::get_db_block]
  if {![info exists ::spare_clock_pins]} {
    error "spare: clocks_on without clocks_off"
  }
  set master [[ord::get_db] findMaster $buffer_master]
  # the groups' registers, with the net that they left
  set groups [dict create]
  foreach entry $::spare_clock_pins {
    lassign $entry inst_name root_name
    if {![regexp {^spare_(\d+)_} $inst_name -> group]} {
      error "spare: $inst_name is not a spare cell"
    }
    dict lappend groups $group [list $inst_name $root_name]
  }
  set buffers 0
  dict for {group members} $groups {
    set root_name [lindex $members 0 1]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
      error "spare: clock net $root_name is gone"
    }
    # the buffer goes at the mean of the group's register clock pins
    set sx 0
    set sy 0
    foreach member $members {
      lassign [[[$block findInst [lindex $member 0]] findITerm CLK] getAvgXY] found px py
      incr sx $px
      incr sy $py
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    # the tree below the root, through buffers only
    set best ""
    set pending [list $root]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set loads 0
      set driven 0
      set distance ""
      set slew 0.0
      foreach it [$net getITerms] {
        lassign [$it getAvgXY] found px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        # another group's buffer is no point of the tree's own wire
        if {($distance eq "" || $d < $distance) && ![string match clkbuf_spare_* [[$it getInst] getName]]} {
          set distance $d
          set near_x $px
          set near_y $py
        }
        if {[$it isOutputSignal]} {
          set driven 1
          continue
        }
        if {![$it isInputSignal]} {
          continue
        }
        incr loads
        set load [$it getInst]
        set pin_slew [get_property [get_pins [$load getName]/[[$it getMTerm] getName]] slew_max]
        if {$pin_slew > $slew} {
          set slew $pin_slew
        }
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]
            && ![string match clkbuf_spare_* [$load getName]]} {
          set output [[$load findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
      if {!$driven || $loads >= $fanout_limit || $slew > $slew_limit} {
        continue
      }
      if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
        set best_slew $slew
        set best_x $near_x
        set best_y $near_y
      }
    }
    if {$best eq ""} {
      error "spare: no net below $root_name with room and slew for group $group"
    }
    # a group far from the tree's nets with room is reached through
    # repeaters (clkbuf_spare_<group>_<k>), one every repeat_distance along
    # the straight line from the net's nearest pin: at the top, the groups
    # of the north strip lay 0.2 to 4.6 mm from the nearest such net
    set steps [expr {max(1, int(ceil(double($best_distance) / [ord::microns_to_dbu $repeat_distance])))}]
    set source $best
    for {set k 1} {$k <= $steps} {incr k} {
      set name [expr {$k == $steps ? "clkbuf_spare_$group" : "clkbuf_spare_${group}_$k"}]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block [expr {$k == $steps ? "clknet_spare_$group" : "clknet_spare_${group}_$k"}]]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      foreach supply {VDD VSS} {
        set iterm [$buffer findITerm $supply]
        if {$iterm ne "NULL"} {
          $iterm connect [$block findNet $supply]
          $iterm setSpecial
        }
      }
      set along [expr {double($k) / $steps}]
      $buffer setLocation [expr {int($best_x + ($x - $best_x) * $along)}] [expr {int($best_y + ($y - $best_y) * $along)}]
      $buffer setPlacementStatus PLACED
      set source $net
      incr buffers
    }
    foreach member $members {
      [[$block findInst [lindex $member 0]] findITerm CLK] connect $source
    }
    puts [format "spare: group %s, %d register clock pins behind clkbuf_spare_%s and %d repeaters on %s, %.0f um from its nearest pin, load slew %.3f ns before" \
      $group [llength $members] $group [expr {$steps - 1}] [$best getName] [ord::dbu_to_microns $best_distance] $best_slew]
  }
  return $buffers
}
