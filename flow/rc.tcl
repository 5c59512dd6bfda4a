# Layer parasitics of the flow's estimates at both levels (LAYER_PARASITICS_FILE).
#
# The platform's figures (setRC.tcl) are nominal, with 2 ohm a via cut. Sign-off
# times the slow corner with max RC and the fast corner with min RC: its slow
# SPEF carries the extracted capacitance times 1.12 and its fast SPEF times 0.88
# (the C_UNIT of each corner's SPEF in the ccp_channel_route6 sign-off run), and
# it reads 20 ohm a cut on Via1 to Via4, as the technology LEF gives. Repair on
# the nominal figures left the channel's routed setup 0.49 ns better than
# sign-off read it on the same path (u_reader.current_time, -0.12 against
# -0.60 ns, ccp_channel_route6), so each corner here gets sign-off's
# capacitance and the technology's via resistance.
#
# CCP_CLOCK_WIRE = upper gives clock wires the mean of Metal4 and Metal5. With
# the platform's clock wire, placement estimates read the top's core_clk
# registers 0.45 ns later against the channel pins than the extracted routed
# tree of ccp_top_route7; with the upper-metal wire the gap between the two
# came within 0.01 ns of the extracted one at the slow corner.

namespace eval ::ccp_rc {
  variable scale [dict create slow 1.12 fast 0.88 typ 1.0]
}

proc ::ccp_rc::apply {} {
  variable scale
  foreach scene [sta::scenes] {
    # a session without named corners names its corner in CCP_RC_CORNER, or
    # runs on the slow libraries as the flow's LIB_FILES are
    set name $scene
    if {![dict exists $scale $name]} {
      set name [expr {[info exists ::env(CCP_RC_CORNER)] ? $::env(CCP_RC_CORNER) : "slow"}]
    }
    if {![dict exists $scale $name]} {
      error "rc: no capacitance scale for corner $name"
    }
    set factor [dict get $scale $name]
    set corner [list -corner $scene]
    foreach {layer resistance capacitance} {
      Metal1 8.54576E-03 1e-10
      Metal2 2.53519E-03 1.69121E-04
      Metal3 1.54329E-03 1.82832E-04
      Metal4 6.31424E-04 1.66454E-04
      Metal5 6.84051E-04 8.57431E-05
    } {
      set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
    set_wire_rc {*}$corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $factor}]
    if {[info exists ::env(CCP_CLOCK_WIRE)] && $::env(CCP_CLOCK_WIRE) eq "upper"} {
      set_wire_rc {*}$corner -clock -resistance 6.57738E-04 -capacitance [expr {1.25999E-04 * $factor}]
    } else {
      set_wire_rc {*}$corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $factor}]
    }
    foreach {via resistance} {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3} {
      set_layer_rc {*}$corner -via $via -resistance $resistance
    }
  }
}

::ccp_rc::apply
