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

# the bloated obstruction spans the occupied shapes, which move with each
# route, and the top's database must hold the same abstract as the views;
# over the whole outline it stays the same from one channel route to the next
set die [[ord::get_db_block] getDieArea]
set outline [format "RECT  0 0 %g %g ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set file [open $views/ccp_channel.lef]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
if {$start < 0} {
  error "abstract: no OBS section in $views/ccp_channel.lef"
}
set tail [string range $text $start end]
regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +;} $tail $outline tail
set file [open $views/ccp_channel.lef w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$tail"
close $file
puts "abstract: $views/ccp_channel.lef from [file tail $source]"
