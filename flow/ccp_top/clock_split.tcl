# the channel clock pins are few, far apart and heavy, so their nets are
# built here as buffered spines, one chain a pin, and the tree builder is
# given only the nets of the top's own registers (clock_tree_synthesis
# -clk_nets); clock_align.tcl then sets the spines against the trees
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set spacing [ord::microns_to_dbu 400.0]
set ::spine_buffers 0

# one chain of buffers from a net to a pin, along y spine_y and then straight
# to the pin, no wire longer than spacing
proc add_spine {block buffer source_net sink spine_y spacing} {
  set driver [lindex [$source_net getITerms] 0]
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [$sink getAvgXY] found x1 y1
  set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $spine_y)) / double($spacing))))}]
  set net $source_net
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($step) / $steps}]
    set x [expr {int($x0 + ($x1 - $x0) * $along)}]
    set y [expr {$step == $steps ? int($y1 + ($spine_y > $y1 ? 2000 : -6000)) : $spine_y}]
    incr ::spine_buffers
    set inst [odb::dbInst_create $block $buffer clock_spine_$::spine_buffers]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_spine_${::spine_buffers}_net]
    [$inst findITerm X] connect $net
  }
  $sink disconnect
  $sink connect $net
}

# core_clk: a copy of the root mux feeds the channel pins and the divider,
# so that the top's own tree can be delayed apart from them; the port itself
# meets one buffer, which drives both muxes
# the spare registers stay sinks of the tree builder here, unlike in the
# channel (flow/spare_cells.tcl, spare::clocks_on): the top's registers are
# sparse and its tree nets full, so that joined after the tree, the groups of
# the north strip lay up to 4.8 mm from the nearest tree net with room (117
# buffers with repeaters, on the tree of revision 2.0's first clean build)

set root_mux [$block findInst u_core_clk_mux/u_cell]
set port_net [[$root_mux findITerm A0] getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_core_port]
lassign [$root_mux getLocation] x y
$port_buffer setLocation $x [expr {$y - [ord::microns_to_dbu 11.34]}]
$port_buffer setPlacementStatus PLACED
set buffered_net [odb::dbNet_create $block core_clk_buffered]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $buffered_net
  }
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm X] connect $buffered_net
set root_net [[$root_mux findITerm X] getNet]
set early_mux [odb::dbInst_create $block [$root_mux getMaster] core_clk_early_mux]
foreach pin {A0 A1 S} {
  [$early_mux findITerm $pin] connect [[$root_mux findITerm $pin] getNet]
}
lassign [$root_mux getLocation] x y
$early_mux setLocation $x [expr {$y - [ord::microns_to_dbu 7.56]}]
$early_mux setPlacementStatus PLACED

# each mux drives one strong buffer: the tree builder clones a mux that
# drives the whole tree, and a clone it does not list gets no tree
proc root_buffer {block mux net_name} {
  set output [$mux findITerm X]
  set old_net [$output getNet]
  set net [odb::dbNet_create $block $net_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_$net_name]
  $output disconnect
  $output connect $net
  [$inst findITerm A] connect $net
  if {$old_net ne "NULL"} {
    [$inst findITerm X] connect $old_net
  }
  lassign [$mux getLocation] x y
  $inst setLocation $x [expr {$y - [ord::microns_to_dbu 3.78]}]
  $inst setPlacementStatus PLACED
  return $inst
}
set early_net [odb::dbNet_create $block core_clock_early]
[[root_buffer $block $early_mux core_clock_early_root] findITerm X] connect $early_net

# the divider has a copy of its own: in shift mode the early tap put it 2.07 ns
# before the mean of the port registers against 1.2 ns (ccp_top_route3), and
# shift_align.tcl delays its scan input alone, which the channel pins must not see
set divider_mux [odb::dbInst_create $block [$root_mux getMaster] core_clk_divider_mux]
foreach pin {A0 A1 S} {
  [$divider_mux findITerm $pin] connect [[$root_mux findITerm $pin] getNet]
}
$divider_mux setLocation [expr {$x + [ord::microns_to_dbu 20.0]}] [expr {$y - [ord::microns_to_dbu 7.56]}]
$divider_mux setPlacementStatus PLACED
set divider_net [odb::dbNet_create $block core_clock_divider]
[[root_buffer $block $divider_mux core_clock_divider_root] findITerm X] connect $divider_net

set strip_y [expr {$y - [ord::microns_to_dbu 30.0]}]
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "ccp_channel"} {
    add_spine $block $buffer $early_net $iterm $strip_y $spacing
  } elseif {[string match u_ctl_div/* [$inst getName]]} {
    add_spine $block $buffer $divider_net $iterm $strip_y $spacing
  }
}

# adc_dclk: the spine runs in the south margin, and the top's own adc_dclk
# registers beside the root take one buffer of their own
set adc_mux [$block findInst u_adc_clk_mux/u_cell]
set adc_net [[$adc_mux findITerm X] getNet]
set margin_y [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 11.34]}]
set local {}
foreach iterm [$adc_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "ccp_channel"} {
    add_spine $block $buffer $adc_net $iterm $margin_y $spacing
  } else {
    lappend local $iterm
  }
}
# each channel's core_clk pin meets a mux and a buffer of its own, both of
# whose inputs hang on the pin's spine: clock_align.tcl sets the func input's
# delay and shift_align.tcl the shift input's, so that each channel's two
# pins land together in shift whatever their spines do in func. The adc_dclk
# spines differ by up to 0.55 ns from channel to channel, more than the
# 0.3 ns window that the channel's shift constraints allow between its pins,
# and a root mux serves all four channels at once.
set test_mode_net [[$block findBTerm test_mode] getNet]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_2]
foreach k {0 1 2 3} {
  set core_pin [[$block findInst u_ch$k] findITerm core_clk]
  lassign [$core_pin getAvgXY] found x y
  set mux [odb::dbInst_create $block $mux_master clock_shift_mux_$k]
  $mux setLocation $x [expr {$y - 9000}]
  $mux setPlacementStatus PLACED
  set pin_buffer [odb::dbInst_create $block $buffer clock_shift_buffer_$k]
  $pin_buffer setLocation [expr {$x + 8000}] [expr {$y - 9000}]
  $pin_buffer setPlacementStatus PLACED
  set spine_net [$core_pin getNet]
  $core_pin disconnect
  [$mux findITerm A0] connect $spine_net
  [$mux findITerm A1] connect $spine_net
  [$mux findITerm S] connect $test_mode_net
  set mux_net [odb::dbNet_create $block clock_shift_mux_${k}_net]
  [$mux findITerm X] connect $mux_net
  [$pin_buffer findITerm A] connect $mux_net
  set pin_net [odb::dbNet_create $block clock_shift_pin_${k}_net]
  [$pin_buffer findITerm X] connect $pin_net
  $core_pin connect $pin_net
}

# the local buffer takes a shift mux of its own as well, so that
# shift_align.tcl can land the top's adc_dclk registers with its core_clk
# registers while the channel pins follow the adc_dclk root
set local_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_adc_local]
lassign [[[lindex $local 0] getInst] getLocation] x y
$local_buffer setLocation $x $y
$local_buffer setPlacementStatus PLACED
set local_mux [odb::dbInst_create $block $mux_master clock_shift_mux_adc]
$local_mux setLocation $x $y
$local_mux setPlacementStatus PLACED
[$local_mux findITerm A0] connect $adc_net
[$local_mux findITerm A1] connect $adc_net
[$local_mux findITerm S] connect $test_mode_net
set local_mux_net [odb::dbNet_create $block clock_shift_mux_adc_net]
[$local_mux findITerm X] connect $local_mux_net
[$local_buffer findITerm A] connect $local_mux_net
set local_net [odb::dbNet_create $block clock_adc_local_net]
[$local_buffer findITerm X] connect $local_net
foreach iterm $local {
  $iterm disconnect
  $iterm connect $local_net
}
utl::info FLW 22 "clock spines: $::spine_buffers buffers to the channel pins and the divider"

root_buffer $block $root_mux core_clock_root

# the tree builder takes the root buffer outputs and every clock gate output
set clock_nets [expr {[info exists ::env(TOP_CLOCK_NETS)] ? $::env(TOP_CLOCK_NETS) : "gates"}]
set tree_nets [list [[[[$block findInst clock_core_clock_root] findITerm X] getNet] getName]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$name in {u_link_clk_mux/u_cell u_ctl_clk_mux/u_cell}} {
    lappend tree_nets [[[$inst findITerm X] getNet] getName]
  } elseif {$master eq "sg13g2_slgcp_1" && $clock_nets eq "gates"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
if {$clock_nets ne "stock"} {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
}
if {[info exists ::env(TOP_CTS_EXTRA)]} {
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) $::env(TOP_CTS_EXTRA)"
}
detailed_placement
