# rows stop 2.5 um short of every macro and channel: the SRAMs' NWell reaches
# close to their edges, and cells or fill placed flush with them left 1.76 um
# of PWell between the two NWells where rule NW.b1 asks for 1.8 um (19
# shapes along the west edge of u_rdo_fifo in the DRC of ccp_top_route4)
cut_rows -halo_width_x 2.5 -halo_width_y 2.5

# spare-cell groups, once rows and keep-outs stand and before the power grid
source [file join [file dirname [info script]] spares.tcl]

# no cell in the north 150 um of the column between the core's west edge and
# u_ch0: hold and shift-hold cells of the bridge were legalized there (64
# cells at the first global route of revision 2.0's third clean build, none
# after placement), and each of their nets reaches the strip through the
# column's 30 um mouth, where the second global route of a top on a rebuilt
# channel overflowed by 6 (x 14 to 50 um, y 1,540 to 1,555 um)
set column_block [ord::get_db_block]
set column_dbu [$column_block getDbUnitsPerMicron]
set column_channel [$column_block findInst u_ch0]
if { $column_channel eq "NULL" } {
  utl::error FLW 6 "no instance u_ch0 for the west column's blockage"
}
set column_core [$column_block getCoreArea]
set column_top [[$column_channel getBBox] yMax]
set column_bottom [expr { $column_top - int(150.0 * $column_dbu) }]
odb::dbBlockage_create $column_block [$column_core xMin] $column_bottom [[$column_channel getBBox] xMin] $column_top
utl::info FLW 7 [format "placement blockage west of u_ch0: x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr { [$column_core xMin] / double($column_dbu) }] [expr { [[$column_channel getBBox] xMin] / double($column_dbu) }] \
  [expr { $column_bottom / double($column_dbu) }] [expr { $column_top / double($column_dbu) }]]
