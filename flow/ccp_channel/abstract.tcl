set results $::env(CHANNEL_RESULTS)
set views $::env(CHANNEL_VIEWS)

# newest database first
set source ""
foreach stem {6_final 5_route 4_cts 3_place 2_floorplan} {
  if {[file exists $results/$stem.odb]} {
    set source $results/$stem.odb
    break
  }
}
if {$source eq ""} {
  error "abstract: no channel database in $results"
}

read_db $source
write_abstract_lef -bloat_occupied_layers $views/ccp_channel.lef
puts "abstract: $views/ccp_channel.lef from [file tail $source]"
