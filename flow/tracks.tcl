# ===========================================================================
# tracks.tcl    Blockages on the M7 tracks that the top owns
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/3_pins.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set layer [$tech findLayer $reserved_layer]
set grid  [$block findTrackGrid $layer]
set die   [$block getDieArea]
set width [$layer getWidth]

# Every third track counted from the die's west edge is the top's. Each
# gets an obstruction of one wire width over the whole die height, so that
# neither the router nor the power grid puts a shape on it.
set tracks [lsort -integer [$grid getGridX]]
set count 0
for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_period} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer \
    [expr {$x - $width / 2}] [$die yMin] [expr {$x + $width / 2}] [$die yMax]
  incr count
}

set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
puts [format "tracks: %d %s tracks at %.3f um pitch from x = %.3f um, %d reserved for the top (every %d from index %d)" \
        [llength $tracks] $reserved_layer [um $pitch] [um [lindex $tracks 0]] $count $reserved_period $reserved_phase]

write_db $build_dir/4_tracks.odb
