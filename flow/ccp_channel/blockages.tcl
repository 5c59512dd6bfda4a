set block [ord::get_db_block]

# rows stop one row short of the macro's pin edge and 10 um east of it, so
# the output registers sit right at the pins
cut_rows -halo_width_x 10.0 -halo_width_y 3.78 -row_min_width 20.0

# no logic between macros that face away from each other, but soft, so
# that the repair steps can still put a buffer there
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $macros]

set gap_limit [ord::microns_to_dbu 45.0]
for {set i 1} {$i < [llength $macros]} {incr i} {
  set lower [[lindex $macros [expr {$i - 1}]] getBBox]
  set upper [[lindex $macros $i] getBBox]
  set lower_faces_up [string match {*MX*} [[lindex $macros [expr {$i - 1}]] getOrient]]
  set upper_faces_down [string equal R0 [[lindex $macros $i] getOrient]]
  set gap [expr {[$upper yMin] - [$lower yMax]}]
  if {$gap <= 0 || $gap > $gap_limit || $lower_faces_up || $upper_faces_down} {
    continue
  }
  set x_max [expr {max([$lower xMax], [$upper xMax]) + [ord::microns_to_dbu 10.0]}]
  set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] $x_max [$upper yMin]]
  $blockage setSoft
  puts "soft blockage between [[lindex $macros [expr {$i - 1}]] getName] and [[lindex $macros $i] getName]"
}


# spare-cell groups, once rows and keep-outs stand and before the power grid
source [file join [file dirname [info script]] spares.tcl]
