source $::env(CHANNEL_FLOW)/back_blockages.tcl
# the builder would give the sram clock pins a macro tree of their own,
# apart from the registers, so they leave their nets until the tree stands
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin ni {A_CLK B_CLK} || $net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $::sram_clock_pins] sram clock pins held apart from the tree"

# the spare registers stay out of the tree as well (flow/spare_cells.tcl)
source [file join [file dirname [info script]] .. spare_cells.tcl]
spare::clocks_off
