# Setup, hold and clock-slew repair on the routed channel, timed with its
# extracted parasitics at each corner's sign-off capacitance: the global-route
# estimates miss the detours of nets that cross the macro stack, so only the
# routed wires show the last misses (u_settings.pedestal[1] into the smoother,
# -0.40 ns at sign-off on ccp_channel_route7, read -0.60 ns at global route
# as +0.2).
#
# Rerouting only the touched nets failed twice: the detailed router reads the
# routed jogs onto SRAM, block and port pins back as non-orthogonal wires
# (DRT-1010, ccp_channel_route3), and with those nets rerouted too it read
# 394,588 violations after its first pass (ccp_channel_route4). This stage
# therefore keeps the placement and the global-route guides, updates the
# guides of the touched nets incrementally, destroys every signal wire and
# routes the whole channel again along the guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

set ::clock_tree_built 1
source $::env(CHANNEL_FLOW)/flow.sdc
set_propagated_clock [all_clocks]

source $::env(CHANNEL_FLOW)/../spef_corner.tcl
proc ::eco_read_extraction {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    ::ccp_spef::write $::env(RESULTS_DIR)/$stem.spef $corner $::env(RESULTS_DIR)/$stem.$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.$corner.spef
  }
}
proc ::eco_report {label} {
  puts "eco $label:"
  report_wns
  report_tns
  report_worst_slack -min
}
::eco_read_extraction 5_4_eco_before
::eco_report before

# cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# a clock net that reaches a register or SRAM clock pin with more than 0.2 ns
# of slew at the slow corner gets a buf_8 at the centre of its loads that lie
# more than 250 um from its driver: sign-off's limit is 150 ps at typical, and
# the net that broke it on ccp_channel_route7 (330 ps typical) reads 0.42 ns
# slow, with its driver 451 um from its loads
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set worst 0.0
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_register_clock]} {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    lassign [$iterm getAvgXY] found x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 250} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$worst <= 0.2 || [llength $far] == 0} {
    continue
  }
  # far loads within 150 um of a group's first load share a buffer at the
  # group's centre: one buffer at the centre of all of them left a 188 ps
  # slew at typical on u_reader.adjust, 300 um from the u_finder loads that
  # shared its buffer (release-1.0 build of the channel)
  set groups {}
  foreach pin $far {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k] seed_x seed_y pins
      if {[ord::dbu_to_microns [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] <= 150} {
        lset groups $k [list $seed_x $seed_y [concat $pins [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    set pins [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    incr clock_buffers
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clock_$clock_buffers -net_name eco_clock_${clock_buffers}_net
    utl::info FLW 52 [format "eco: clock net %s (%.3f ns at the slow corner): %d loads behind eco_clock_%d at %.0f %.0f" \
      [$net getName] $worst [llength $pins] $clock_buffers $x $y]
  }
}
utl::info FLW 53 "eco: $clock_buffers clock buffers"
# the new clock nets carry the clock tree's signal type
foreach net [$block getNets] {
  if {[string match eco_clock_*_net [$net getName]]} {
    $net setSigType CLOCK
  }
}

# clock-gate balance (gate_balance.tcl): on in the sign-off build since
# ccp_channel_eco6, which took core_clk skew from 0.628 to 0.474 ns at the
# slow corner (runs/ccp_channel_skew.rst); CHANNEL_ECO_GATE_BALANCE=0 leaves
# it out
if {$::env(CHANNEL_ECO_GATE_BALANCE)} {
  source $::env(CHANNEL_FLOW)/gate_balance.tcl
  balance_gates $block core_clk
  foreach net [$block getNets] {
    if {[string match eco_gate_delay_*_net [$net getName]]} {
      $net setSigType CLOCK
    }
  }
}

# output ports within 0.1 ns of a shift hold miss on the routed channel
# (shift_ports.tcl) get a delay cell ahead of their port buffer
source $::env(CHANNEL_FLOW)/../shift_ports_apply.tcl
shift_ports::read [list $results/5_4_shift_ports.fast.tcl $results/5_4_shift_ports.slow.tcl]
utl::info FLW 59 "eco: [shift_ports::apply] output ports delayed for shift hold"

# sizing and pin swaps only: a net that the repair creates has no extracted
# parasitics and is timed on wire-load models (EST-0027), so the buffers that
# repair_design put on the pedestal settings' fanout in the first trial of
# this stage drove 351 fF from a buf_1 after routing (-0.06 ns); a resized
# cell keeps its nets and their extraction
repair_timing -setup -setup_margin $::env(CHANNEL_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(CHANNEL_ECO_HOLD_MARGIN) -verbose

# an SRAM input whose slew at the slow corner is over 0.5 ns (sign-off's
# limit there is 0.595 ns) gets a stronger buffer as its driver: a buf_4
# repeater drove u_wave1's A_DIN[20] with 0.605 ns (release-1.0 build of the
# channel); a resized cell keeps its net and its extraction
set upsized 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set step 0} {$step < 3 && [get_property $pin slew_max] > 0.5} {incr step} {
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
      set master [get_property $driver ref_name]
      if {![regexp {^sg13g2_buf_(\d+)$} $master -> size] || $size >= 16} {
        utl::warn FLW 56 [format "eco: %s at %.3f ns, driven by %s, not resized" [get_full_name $pin] \
          [get_property $pin slew_max] $master]
        break
      }
      replace_cell [get_full_name $driver] sg13g2_buf_[expr {$size * 2}]
      incr upsized
      utl::info FLW 57 [format "eco: %s driven by %s, %s to sg13g2_buf_%d, slew now %.3f ns" [get_full_name $pin] \
        [get_full_name $driver] $master [expr {$size * 2}] [get_property $pin slew_max]]
    }
  }
}
utl::info FLW 58 "eco: $upsized SRAM input drivers resized"

# a standard-cell output whose slew at the slow corner is over 1.8 ns (the
# library's limit is 2.507 ns) takes a stronger cell of its family, or a
# buf_4 at its pin where the family has none: routing the channel again
# moved _4662_/Y, an xnor2_1 that drives u_trigger.level[8] 360 um away,
# from 2.291 ns on the routed wires before the stage to 2.624 ns, and the
# sign-off run failed on it (ccp_channel_eco_margin1); the next, _4660_/Y,
# read 1.964 ns
set slow_drivers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![string match sg13g2_* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew <= 1.8} {
      continue
    }
    set stronger ""
    if {[regexp {^(.*)_(\d+)$} $master -> family size]} {
      foreach bigger {2 4 8} {
        if {$bigger > $size && [[ord::get_db] findMaster ${family}_$bigger] ne "NULL"} {
          set stronger ${family}_$bigger
          break
        }
      }
    }
    incr slow_drivers
    if {$stronger ne ""} {
      replace_cell [$inst getName] $stronger
      utl::info FLW 60 [format "eco: %s at %.3f ns, %s to %s, slew now %.3f ns" [get_full_name $pin] $slew \
        $master $stronger [get_property $pin slew_max]]
    } else {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      lassign [$iterm getAvgXY] found x y
      set name eco_slew_$slow_drivers
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
      utl::info FLW 60 [format "eco: %s at %.3f ns, %s, %d loads behind %s" [get_full_name $pin] $slew \
        $master [llength $loads] $name]
    }
  }
}
utl::info FLW 61 "eco: $slow_drivers slow drivers mended"

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
utl::info FLW 54 "eco: $changed cells new, resized or moved"

# gate pins within the antenna margin on the routed wires get a diode before
# the channel is routed again (antenna_repair.tcl)
source $::env(CHANNEL_FLOW)/../antenna_repair.tcl
set margin_pins [ccp_antenna::near_pins $ccp_antenna::margin $::env(REPORTS_DIR)/5_4_eco_antennas_routed.log]
if {[llength $margin_pins] > 0} {
  ccp_antenna::add_diodes $margin_pins
}

# the guides of the touched nets follow the new cells; every signal wire is
# then destroyed and the channel routed again along the guides
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 55 "eco: $destroyed nets to route again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
ccp_antenna::repair 3 $route_args $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the channel has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# extract_parasitics drops the router's patches (minimum-area and notch
# fills) from the wires, so the database is written before it: written after
# it, sign-off read 25,227 Metal2 minimum-area markers (ccp_channel_eco2)
write_db $results/5_4_eco.odb
::eco_read_extraction 5_4_eco
::eco_report after
