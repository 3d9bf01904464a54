# Reserved M7 tracks

# Block every third M7 track over the whole die for the activation bus that the top routes
# across the block. The tracks counted are those of the database, from the die's west edge,
# and each blockage is exactly one track wide so the neighbouring tracks stay usable.
set reserved_layer_object [[ord::get_db_tech] findLayer $reserved_layer]
set track_grid [[ord::get_db_block] findTrackGrid $reserved_layer_object]
set half_width [expr {[$reserved_layer_object getWidth] / 2}]
set die [[ord::get_db_block] getDieArea]
set reserved_tracks {}
set index 0
foreach x [$track_grid getGridX] {
  if {$index % $reserved_track_period == 0} {
    odb::dbObstruction_create [ord::get_db_block] $reserved_layer_object \
      [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    lappend reserved_tracks $x
  }
  incr index
}
puts "m7: $index $reserved_layer tracks, [llength $reserved_tracks] reserved from x = [microns [lindex $reserved_tracks 0]]"
