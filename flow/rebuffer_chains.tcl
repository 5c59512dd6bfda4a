# repair_timing can string dozens of rebuffer cells one behind another on a
# side path and then fail on it (a chain of 20 buf_1 cost 2.5 ns on the path
# into u_workbuf after the channel's tree). Each buffer of such a chain goes,
# and the repair that follows may size and swap but not buffer again.
namespace eval ccp_rebuffer {}

proc ccp_rebuffer::is_rebuffer {inst} {
  return [string match *rebuffer* [$inst getName]]
}

proc ccp_rebuffer::chains {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set linked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [is_rebuffer [$other getInst]]} {
          set linked 1
        }
      }
    }
    if {$linked} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc ccp_rebuffer::remove_chains {block} {
  set names [chains $block]
  utl::info FLW 80 "rebuffer chains: [llength $names] buffers"
  if {[llength $names] == 0} {
    return 0
  }
  remove_buffers {*}$names
  return [llength $names]
}

proc ccp_rebuffer::repair {setup_margin hold_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
}
