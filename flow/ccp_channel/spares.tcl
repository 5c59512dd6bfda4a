# spare-cell groups of the channel (flow/spare_cells.tcl): a regular grid
# over the east column and the north band, four groups beside the cluster
# marker and the cluster finder's pass logic, and two beside the reader. The
# anchors (um) follow the module centroids of release 1.0's placement
# (u_finder.u_marker at 891 859, u_finder.u_pass at 259 1225,
# u_finder.u_workbuf at 577 1233, u_reader at 914 430); each group goes to
# the nearest free rows
source [file join [file dirname [info script]] .. spare_cells.tcl]

set spare_anchors {
  {870 120} {1030 120} {870 640} {1030 640}
  {1030 300} {1030 520}
  {130 960} {400 960} {670 960} {940 1040}
  {130 1420} {400 1420} {670 1420} {940 1420}
  {800 880} {980 880} {259 1160} {577 1300}
  {860 350} {860 500}
}
spare::place_groups $spare_anchors core_clk
