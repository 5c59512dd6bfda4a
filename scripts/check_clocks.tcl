set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# one corner in this session
read_liberty $platform/lib/sg13g2_stdcell_$corner_suffix.lib
foreach master $::env(CHECK_MACROS) {
  read_liberty $sram_lib/${master}_$sram_suffix.lib
}
if {$level eq "ccp_top"} {
  read_liberty $::env(CHECK_CHANNEL_VIEWS)/ccp_channel_$corner.lib
}
read_db $::env(CHECK_ODB)
set ::env(CCP_RC_CORNER) $corner
source flow/rc.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
# the channel's arrivals are added to the arrival at its pin in the top, so
# they are taken from the pin itself, without the constraints' driving cell
# on the clock port (0.26 ns at the slow corner), as its timing view is
if {$level eq "ccp_channel"} {
  set ::ccp_timing_view 1
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# late arrival of the rising edge at each standard-cell flop of a clock;
# spare registers are listed apart and left out of the figures
set clocked_spares {}
proc arrivals {clock {prefix *} {exclude {}}} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]]} {
      lappend ::clocked_spares [get_full_name $cell]
      continue
    }
    if {![string match sg13g2_* [get_property $cell ref_name]] || ![string match $prefix [get_full_name $cell]]
        || ($exclude ne "" && [string match $exclude [get_full_name $cell]])} {
      continue
    }
    lappend values [list [get_property $pin arrival_max_rise] [get_full_name $cell] $pin]
  }
  return $values
}

# the cells between a register's clock pin and the clock port, as
# buffers, delay cells and clock gates counted apart
proc clock_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set buffers 0
  set delays 0
  set gates 0
  set other 0
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_dlygate* $master]} {
      incr delays
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      incr gates
      set iterm [$inst findITerm CLK]
    } else {
      incr other
      set iterm [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      if {$iterm eq ""} {
        break
      }
    }
  }
  return "buffers $buffers delays $delays gates $gates other $other"
}

proc report_set {name values} {
  if {[llength $values] == 0} {
    puts "clocks $name none"
    return
  }
  set sorted [lsort -real -index 0 $values]
  puts [format "clocks %s %d %.4f %.4f" $name [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0]]
  set count [llength $sorted]
  foreach index [lsort -unique -integer [list 0 1 2 3 4 [expr {$count - 5}] [expr {$count - 4}] \
                                          [expr {$count - 3}] [expr {$count - 2}] [expr {$count - 1}]]] {
    if {$index < 0 || $index >= $count} {
      continue
    }
    lassign [lindex $sorted $index] arrival cell pin
    puts [format "extreme %s %.4f %s %s" $name $arrival $cell [clock_path $pin]]
  }
}

# in shift only the channel pins of the top, whose window the channel's
# shift constraints assume
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "shift"} {
  foreach cell [get_cells -filter "ref_name==ccp_channel"] {
    set instance [get_full_name $cell]
    foreach port {core_clk adc_dclk} {
      puts [format "clocks pin %s %s %.4f" $instance $port [get_property [get_pins $instance/$port] arrival_max_rise]]
    }
  }
} elseif {$level eq "ccp_channel"} {
  report_set core_clk [arrivals core_clk]
  report_set adc_dclk [arrivals adc_dclk]

  # port registers, found through the delay cells ahead of them
  set port_clocks {}
  set frontier [get_nets {adc_data[*]}]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach load [get_pins -of_objects $frontier -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
      if {[llength $clock_pin] == 1} {
        dict set port_clocks [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
      } else {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
    set frontier $next
  }
  set port_values {}
  dict for {pin arrival} $port_clocks {
    lappend port_values [list $arrival [get_full_name [get_cells -of_objects [get_pins $pin]]] [get_pins $pin]]
  }
  report_set adc_port $port_values
} else {
  # the ctl_clk divider is clocked from an early tap so that ctl_clk lands with
  # core_clk at the bridge; its only data path is its own toggle, so it is
  # reported apart and left out of the core_clk skew
  report_set core_clk [arrivals core_clk * u_ctl_div/*]
  report_set divider [arrivals core_clk u_ctl_div/*]
  report_set adc_dclk [arrivals adc_dclk]
  report_set bridge_core [arrivals core_clk u_bridge/*]
  report_set bridge_ctl [arrivals ctl_clk u_bridge/*]
  foreach cell [get_cells -filter "ref_name==ccp_channel"] {
    set instance [get_full_name $cell]
    foreach port {core_clk adc_dclk} {
      puts [format "clocks pin %s %s %.4f" $instance $port [get_property [get_pins $instance/$port] arrival_max_rise]]
    }
  }
}

# spare registers, those of them on a clock, and whether a tie cell holds
# each of those in reset
if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ne "shift"} {
  set spares [get_cells -quiet -filter "ref_name=~sg13g2_sdf*" spare_*]
  set clocked_spares [lsort -unique $clocked_spares]
  puts "clocks spares [llength $spares] [llength $clocked_spares]"
  foreach name $clocked_spares {
    set reset [[[ord::get_db_block] findInst $name] findITerm RESET_B]
    set held free
    if {[$reset getNet] ne "NULL"} {
      foreach iterm [[$reset getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo]} {
          set held held
        }
      }
    }
    puts "spare_on_clock $name $held"
  }
}
puts "clocks done"
