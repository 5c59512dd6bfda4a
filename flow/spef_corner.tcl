# A copy of an extracted SPEF with the capacitance of one sign-off corner:
# sign-off's slow SPEF carries the extraction's capacitance times 1.12 and its
# fast SPEF times 0.88 (max and min RC; C_UNIT of each corner's SPEF in the
# ccp_channel_route6 sign-off run), so the flow's views and reports of those
# corners read the same figures. Usable from tclsh:
#   tclsh flow/spef_corner.tcl SOURCE CORNER TARGET
namespace eval ::ccp_spef {
  variable scale [dict create slow 1.12 fast 0.88 typ 1.0]
}

proc ::ccp_spef::write {source corner target} {
  variable scale
  if {![dict exists $scale $corner]} {
    error "spef corner: no corner $corner"
  }
  set in [open $source]
  set out [open $target.tmp w]
  set found 0
  for {set line 0} {$line < 40 && [gets $in text] >= 0} {incr line} {
    if {[regexp {^\*C_UNIT 1 PF$} $text]} {
      set text "*C_UNIT [dict get $scale $corner] PF"
      set found 1
    }
    puts $out $text
  }
  if {!$found} {
    close $in
    close $out
    file delete $target.tmp
    error "spef corner: no '*C_UNIT 1 PF' line in the header of $source"
  }
  fcopy $in $out
  close $in
  close $out
  file rename -force $target.tmp $target
  return $target
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] != 3} {
    puts stderr "usage: tclsh spef_corner.tcl SOURCE CORNER TARGET"
    exit 2
  }
  ::ccp_spef::write {*}$argv
}
