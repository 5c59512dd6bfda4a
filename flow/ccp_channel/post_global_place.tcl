source $::env(CHANNEL_FLOW)/smoother_place.tcl
source $::env(CHANNEL_FLOW)/dout_registers.tcl
source $::env(CHANNEL_FLOW)/scan_stitch.tcl
