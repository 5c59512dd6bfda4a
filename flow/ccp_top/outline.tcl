# die and core outline from the channel abstract, for config.mk
# (tclsh outline.tcl CHANNEL_LEF die|core) and the floorplan hooks

set ::south_margin 40.0
set ::west_margin 40.0
set ::channel_gap 30.0
set ::notch_gap 40.0
set ::strip_height 200.0
set ::north_margin 20.0
set ::core_margin 10.0

proc channel_size { lef } {
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "MACRO ccp_channel" $text]
  if { $start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height] } {
    error "no SIZE of ccp_channel in $lef"
  }
  return [list $width $height]
}

# the notch takes a quarter of the width and a third of the height
proc top_outline { channel_width channel_height } {
  global south_margin west_margin channel_gap notch_gap strip_height north_margin
  set channel_span [expr { $west_margin + 4 * $channel_width + 3 * $channel_gap + $notch_gap }]
  set die_width [expr { ceil($channel_span * 4.0 / 3.0) }]
  set notch_x [expr { $die_width - round(($die_width) / 4.0) }]
  if { $notch_x < $channel_span } {
    set notch_x $channel_span
  }
  set die_height [expr { ceil($south_margin + $channel_height + $strip_height + $north_margin) }]
  set notch_y [expr { round($die_height / 3.0) }]
  return [list $die_width $die_height $notch_x $notch_y]
}

proc l_polygon { die_width die_height notch_x notch_y inset } {
  set x0 $inset
  set y0 $inset
  set x1 [expr { $notch_x - $inset }]
  set y1 [expr { $notch_y + $inset }]
  set x2 [expr { $die_width - $inset }]
  set y2 [expr { $die_height - $inset }]
  return [list $x0 $y0 $x1 $y0 $x1 $y1 $x2 $y1 $x2 $y2 $x0 $y2]
}

if { [info exists argv0] && [file tail $argv0] eq "outline.tcl" } {
  lassign $argv lef which
  lassign [top_outline {*}[channel_size $lef]] die_width die_height notch_x notch_y
  if { $which eq "die" } {
    puts [l_polygon $die_width $die_height $notch_x $notch_y 0]
  } else {
    puts [l_polygon $die_width $die_height $notch_x $notch_y $::core_margin]
  }
}
