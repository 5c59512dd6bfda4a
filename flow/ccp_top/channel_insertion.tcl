# channel insertion: midway between the earliest and the latest core_clk
# register of the channel at the slow corner, as the channel's timing view
# step measured it (ccp_channel_clock_slow.txt), or a figure given in
# CHANNEL_CORE_INSERTION. The midpoint of the view's own min and max
# clock-tree paths (1.21 and 2.07 ns) lay 0.56 ns before the registers' mean
# (ccp_channel_route6), and the channel's registers landed that much after
# the top's (ccp_top_route7)
proc channel_insertion {} {
  if {$::env(CHANNEL_CORE_INSERTION) ne "lib"} {
    return $::env(CHANNEL_CORE_INSERTION)
  }
  set path $::env(CHANNEL_LIB_DIR)/ccp_channel_clock_slow.txt
  if {![file exists $path]} {
    utl::error FLW 31 "no $path: the channel's views are written by make channel-views"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^core_clk ([0-9]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $text -> count earliest latest mean]} {
    utl::error FLW 39 "no core_clk line in $path"
  }
  utl::info FLW 40 "channel core_clk registers: $count from $earliest to $latest ns, mean $mean"
  return [expr {($earliest + $latest) / 2.0}]
}
