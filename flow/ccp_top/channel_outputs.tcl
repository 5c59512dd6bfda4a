# a buffer at every signal output of each channel, just outside its pin: the
# resizer does not repair a net that a hardened block drives, and the
# channels' cfg_rdata nets ran 1.6 mm to the register file unbuffered, with
# 2.9 ns of slew (ccp_top_route3). The buffer's own net is repaired later
# like any other.
# the scan stitch edits nets in the database under the estimated
# parasitics, which insert_buffer then refuses (EST-0104)
estimate_parasitics -placement
set block [ord::get_db_block]
set offset [ord::microns_to_dbu 6.0]
set buffered 0
foreach channel [$block getInsts] {
  if {[[$channel getMaster] getName] ne "ccp_channel"} {
    continue
  }
  set box [$channel getBBox]
  foreach iterm [$channel getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    # outwards from the nearest edge of the channel
    set edges [list \
      [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $offset}]] \
      [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $offset}]] \
      [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $y] \
      [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $offset}] $y]]
    set best ""
    foreach {distance location} $edges {
      if {$best eq "" || $distance < $best} {
        set best $distance
        set place $location
      }
    }
    incr buffered
    set name channel_out_$buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins [$channel getName]/[[$iterm getMTerm] getName]]] \
      -location [list [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]] \
      -buffer_name $name -net_name ${name}_net
  }
}
utl::info FLW 43 "$buffered channel outputs buffered at their pins"
estimate_parasitics -placement
