# spare-cell groups of the top (flow/spare_cells.tcl): eight along the north
# strip, one every 600 um, four beside the register file and the bridge, and
# four beside the packer and the readout FIFO. The anchors (um) follow the
# module centroids of release 1.0's placement (u_bridge at 57 1651,
# u_regfile at 944 1590, u_packer at 5045 1642, u_rdo_read and u_rdo_write
# at 5259 1653 above the FIFO macro); each group goes to the nearest free rows
source [file join [file dirname [info script]] .. spare_cells.tcl]

set spare_anchors {
  {300 1680} {900 1680} {1500 1680} {2100 1680}
  {2700 1680} {3300 1680} {3900 1680} {4500 1680}
  {120 1620} {120 1730} {700 1730} {1180 1730}
  {4960 1720} {5160 1740} {5480 1620} {5480 1720}
}
spare::place_groups $spare_anchors core_clock
