# from the tree on, the soft blockages between macro backs become hard for
# the detailed placer too: the shift-mode hold repair put delay cells there,
# south of u_wave1, for DIN pins on its north edge, and each such net ran
# round the macro stack (global route overflow, channel trial after
# ccp_channel_route3)
set block [ord::get_db_block]
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr hard
  }
}
puts "back blockages: $hard made hard for detailed placement"
