# every sram output register stands right at its pin on the side the pins
# face, because DOUT drives at most 0.064 pF and no buffer may go between
set block [ord::get_db_block]
set row_height [ord::microns_to_dbu 3.78]
set keep_out [ord::microns_to_dbu 3.78]

set moved 0
set unregistered 0
set shared 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set faces_north [string match {*MX*} [$macro getOrient]]
  foreach iterm [$macro getITerms] {
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set registers {}
    set others 0
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[$load getMTerm] getName] eq "D"} {
        lappend registers [$load getInst]
      } else {
        incr others
      }
    }
    if {$others > 0} {
      incr shared
    }
    if {[llength $registers] != 1} {
      incr unregistered
      continue
    }
    set register [lindex $registers 0]
    set pin [$iterm getBBox]
    set width [[$register getMaster] getWidth]
    set height [[$register getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    if {$faces_north} {
      set y [expr {[$box yMax] + $keep_out + $row_height}]
    } else {
      set y [expr {[$box yMin] - $keep_out - $row_height - $height}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr moved
  }
}
puts "dout: $moved output registers placed at their pins, $unregistered outputs without a single register, $shared outputs that also drive logic"
