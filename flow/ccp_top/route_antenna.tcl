# antenna repair to the margin of antenna_repair.tcl, after the stock repair
# at the limit
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. antenna_repair.tcl]
ccp_antenna::repair 3 $::all_args $::env(REPORTS_DIR)/drt_antennas_margin.log
