# rows stop 2.5 um short of every macro and channel: the SRAMs' NWell reaches
# close to their edges, and cells or fill placed flush with them left 1.76 um
# of PWell between the two NWells where rule NW.b1 asks for 1.8 um (19
# shapes along the west edge of u_rdo_fifo in the DRC of ccp_top_route4)
cut_rows -halo_width_x 2.5 -halo_width_y 2.5

# spare-cell groups, once rows and keep-outs stand and before the power grid
source [file join [file dirname [info script]] spares.tcl]
