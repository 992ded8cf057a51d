source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/2_2_pins.odb

# M7 RESERVATION
# Every third M7 track, counted from the track origin, is blocked over the whole
# outline. The chip routes its pipeline buses there, above the engine.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]

set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts [format "M7 reservation: %d of %d tracks at %.3f um pitch, first at x = %.3f um" $reserved [llength $tracks] \
  [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]] [ord::dbu_to_microns [lindex $tracks 0]]]

write_db $build/2_3_reserve.odb
