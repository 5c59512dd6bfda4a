# a clone that the tree builder made of the root buffer drove 6 delay cells,
# 9 clock gates and both top SRAMs (ccp_top_route3), past the kit's fanout
# limit of 8. A clock net that drives no register and more than 8 loads has
# them split in groups of eight by position, each
# group behind a buffer of its own. The edit is made in the database, since
# insert_buffer refuses loads that are dont_touch. Sourced after the tree and
# again after setup repair.
set block [ord::get_db_block]
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
if {![info exists ::clock_split_buffers]} {
  set ::clock_split_buffers 0
}
set split_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  set no_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      if {[regexp {^sg13g2_(sdf|df|dl[lh])} [[[$iterm getInst] getMaster] getName]]} {
        set no_registers 0
      }
    }
  }
  # leaf nets, which reach registers, keep the tree builder's clusters
  if {$driver eq "" || [llength $loads] <= 8 || !$no_registers} {
    continue
  }
  if {[llength $loads] > 64} {
    utl::warn FLW 39 "clock net [$net getName] has [llength $loads] loads, more than one level of split serves"
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    incr split_buffers
    incr ::clock_split_buffers
    set name clock_split_$::clock_split_buffers
    set inst [odb::dbInst_create $block $split_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $new_net
    }
  }
}
utl::info FLW 42 "$split_buffers buffers split clock nets past a fanout of 8"
