yosys -import

set search_dirs $::env(CHANNEL_RTL_DIRS)
set kit_libs $::env(CHANNEL_KIT_LIBS)
set output $::env(CHANNEL_FILE_LIST)

foreach lib $kit_libs {
  read_liberty -lib $lib
}
set kit_cells [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]

# an earlier directory shadows a later one file by file
set by_name [dict create]
foreach dir $search_dirs {
  foreach file [lsort [glob -nocomplain $dir/*.sv]] {
    set name [file tail $file]
    if {![dict exists $by_name $name]} {
      dict set by_name $name $file
    }
  }
}
set sources [dict values $by_name]
read_slang --keep-hierarchy --ignore-assertions --top ccp_channel {*}$sources
hierarchy -top ccp_channel

# one module per file, so a module's file is found by its name
set modules {}
foreach name [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
  set base [lindex [split $name "$"] 0]
  if {$base ni $modules} {
    lappend modules $base
  }
}

set files {}
foreach module [lsort $modules] {
  set found ""
  foreach dir $search_dirs {
    if {[file exists $dir/$module.sv]} {
      set found $dir/$module.sv
      break
    }
  }
  if {$found eq ""} {
    if {$module in $kit_cells} {
      continue
    }
    error "no file for module $module"
  }
  lappend files [file normalize $found]
}

set handle [open $output w]
puts $handle [join $files "\n"]
close $handle
puts "wrote [llength $files] files to $output"
