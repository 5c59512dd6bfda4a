# insertion and skew of both trees at every corner, and the spread of the
# adc port registers, which the top times against the adc_dclk pin
proc report_channel_clocks {} {
  foreach scene [sta::scenes] {
    report_clock_latency -clocks {core_clk adc_dclk} -scenes $scene -digits 3
  }
  set pins [get_pins -of_objects [get_cells u_adc_port.*] -filter "name == CLK"]
  foreach property {arrival_max_rise arrival_min_rise} {
    set times {}
    foreach pin $pins {
      lappend times [get_property $pin $property]
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    puts [format "clock: adc port registers (%d), %s %.3f to %.3f ns, spread %.3f ns" \
      [llength $pins] $property $early $late [expr {$late - $early}]]
  }
}
