add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 over a channel belongs to the channel's own straps: a blockage there keeps
# the top's TopMetal1 straps off it (pdngen otherwise runs those of one net across)
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "ccp_channel" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# top grid: rails on Metal1, straps on TopMetal1 and TopMetal2
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
# pairs 6 um apart, so that the 30 um south margin gets both supplies on TopMetal2
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -spacing 6.0 -offset 4.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# channels: their TopMetal1 supply pins are reached from the TopMetal2 straps above
define_pdn_grid -name channel -macro -cells ccp_channel -voltage_domains CORE
add_pdn_connect -grid channel -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
