set results $::env(TOP_RESULTS)
set views $::env(TOP_VIEWS)
set corner $::env(TOP_VIEW_CORNER)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_lib sram_suffix

read_liberty $platform/$cell_lib.lib
foreach master {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${master}_$sram_suffix.lib
}
read_liberty $::env(CHANNEL_VIEWS)/ccp_channel_$corner.lib
read_db $results/6_final.odb

# the model would count an input driver into every arc, so views are
# written from the constraints without one
set ::ccp_timing_view 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
set spef $results/6_final.$corner.spef
if {![file exists $spef]} {
  set spef $results/6_final.spef
}
read_spef $spef

write_timing_model -library_name ccp_top_$corner $views/ccp_top_$corner.lib
puts "timing view: $views/ccp_top_$corner.lib"
