# the top's core_clk registers read on the routed top in func mode at the
# slow corner. clock_align.tcl balances the top's leaf groups and sets the
# channel pins from placement estimates, which read the top's tree 0.4 to
# 1.05 ns late, and by region: on ccp_top_route11 the groups that the
# estimate put within 0.1 ns of each other landed from 3.23 ns (u_rdo_write,
# u_drift) to 3.94 ns (u_bridge) after routing, while the channels' own
# registers landed from 3.42 to 4.18 ns, so that the skew across levels
# read 0.955 ns against 0.8 (runs/ccp_top_route12.rst). Here the first route
# is measured with the extraction that shift_measure.tcl wrote, and each
# leaf group that lands more than the margin below the latest channel
# register gets a lift, written to 5_4_clock_lifts.tcl; shift_swaps.tcl
# puts a delay cell ahead of the group's buffer in the tree's database, from
# which global and detailed route run again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. rc.tcl]
source [file join [file dirname [info script]] shift_procs.tcl]
set spef $::env(RESULTS_DIR)/5_4_shift_measure.slow.spef
if {![file exists $spef]} {
  utl::error FLW 80 "clock measure: no $spef, which shift_measure.tcl writes"
}
read_spef $spef
set block [ord::get_db_block]

# the channel registers' window from their pin, at the slow corner
set path $::env(CHANNEL_LIB_DIR)/ccp_channel_clock_slow.txt
if {![file exists $path]} {
  utl::error FLW 81 "clock measure: no $path"
}
set file [open $path]
set text [read $file]
close $file
if {![regexp -line {^core_clk ([0-9]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $text -> count earliest latest mean]} {
  utl::error FLW 82 "clock measure: no core_clk line in $path"
}
set pins [lmap k {0 1 2 3} { get_property [get_pins u_ch$k/core_clk] arrival_max_rise }]
set channel_low [expr {[tcl::mathfunc::min {*}$pins] + $earliest}]
set channel_high [expr {[tcl::mathfunc::max {*}$pins] + $latest}]

# the skew across levels is judged against 0.8 ns; the top's groups are
# lifted to within this much of the latest channel register, which leaves
# 0.15 ns for the second route
set span 0.65
set floor [expr {$channel_high - $span}]

set groups {}
# the ctl_clk divider is clocked from an early tap and balanced apart
foreach pin [tree_registers $block u_core_clk_mux/u_cell] {
  if {[string match u_ctl_div/* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  dict lappend groups [get_full_name [get_cells -of_objects $driver]] $pin
}
set means {}
dict for {driver group} $groups {
  dict set means $driver [mean_arrival $group]
}
set values [dict values $means]
utl::info FLW 83 [format "clock measure: channel pins %s ns, channel registers %.3f to %.3f ns, %d top groups %.3f to %.3f ns, floor %.3f ns" \
  [join [lmap value $pins { format %.3f $value }] " "] $channel_low $channel_high [dict size $means] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $floor]
set top_high [tcl::mathfunc::max {*}$values]
if {$top_high > $channel_low + $span} {
  utl::warn FLW 84 [format "clock measure: the top's latest group at %.3f ns lies %.3f ns after the earliest channel register" \
    $top_high [expr {$top_high - $channel_low}]]
}

set file [open $::env(RESULTS_DIR)/5_4_clock_lifts.tcl w]
puts $file "# lifts of the top's core_clk leaf groups measured on the routed top (clock_measure.tcl); generated, applied by shift_swaps.tcl"
puts $file "# lift DRIVER REGISTERS MEAN GAP"
set lifts 0
dict for {driver mean} $means {
  # each group lands a little above the floor
  set gap [expr {$floor + 0.03 - $mean}]
  if {$gap > 0.05 && ![string match sg13g2_buf_* [get_property [get_cells $driver] ref_name]]} {
    utl::warn FLW 86 [format "clock measure: %s, %.3f ns early, is no buffer and is not lifted" $driver $gap]
  } elseif {$gap > 0.05} {
    puts $file [format "lift %s %d %.4f %.4f" [list $driver] [llength [dict get $groups $driver]] $mean $gap]
    incr lifts
  }
}
close $file
utl::info FLW 85 "clock measure: $lifts groups to lift"
