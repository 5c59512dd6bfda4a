source [file join [file dirname [info script]] groups.tcl]
source [file join [file dirname [info script]] channel_outputs.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
