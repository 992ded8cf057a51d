source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/1_2_yosys.v

# OUTLINE
# Sizes are in database units (1 nm). A lane's x is on the site grid. Its y is
# on 192 nm, the common pitch of M4 and M6, so every lane pin lies on a track
# of the top. Channels are the widest that these grids allow up to 12 um.
set block [ord::get_db_block]
set lane [[ord::get_db] findMaster dfe_lane]
set lane_width [$lane getWidth]
set lane_height [$lane getHeight]
set site 54
set row 270
set pin_grid 192
set channel 12000

# The west strip is wider than the east one. Besides the descriptor side of
# every row it carries the broadcast up to the row stages, their read-back
# and credit counts down to the south strip, and the west lanes' scan chains.
# At 15 um the trial global route overflowed there beside row 0.
set west_x [expr {round(22000.0 / $site) * $site}]
set column_pitch [expr {(($lane_width + $channel) / $site) * $site}]
set east_x [expr {$west_x + $column_pitch}]
set die_width [expr {round(($east_x + $lane_width + 15000.0) / $site) * $site}]

set south_y [expr {round(35000.0 / $pin_grid) * $pin_grid}]
set row_pitch [expr {(($lane_height + $channel) / $pin_grid) * $pin_grid}]
set top_lane_y [expr {$south_y + 3 * $row_pitch}]
set die_height [expr {round(($top_lane_y + $lane_height + 13000.0) / $row) * $row}]

# The core keeps 20 sites and 4 rows clear of the die edge, so the outer rails
# lie inside the die and cells stay off the pins.
set margin 1.08
set die_um [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set core_um [list $margin $margin [expr {[lindex $die_um 2] - $margin}] [expr {[lindex $die_um 3] - $margin}]]
initialize_floorplan -die_area $die_um -core_area $core_um -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# LANES
# Lane 2r is the west lane and lane 2r+1 the east lane of row r, row 0 at the south strip.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_lane"} continue
  if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
    error "unexpected lane instance [$inst getName]"
  }
  set x [expr {$index % 2 ? $east_x : $west_x}]
  set y [expr {$south_y + ($index / 2) * $row_pitch}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block $x $y [expr {$x + $lane_width}] [expr {$y + $lane_height}]
  incr placed
}
if {$placed != 8} { error "found $placed lanes, expected 8" }

# ROWS AND TAPS
# No halo, so the channels keep every row for the top's repeaters and registers.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

puts [format "outline %.3f x %.3f um, ratio %.3f" [ord::dbu_to_microns $die_width] \
  [ord::dbu_to_microns $die_height] [expr {double($die_height) / $die_width}]]
puts [format "strips west %.3f east %.3f south %.3f north %.3f um, channels vertical %.3f horizontal %.3f um" \
  [ord::dbu_to_microns $west_x] [ord::dbu_to_microns [expr {$die_width - $east_x - $lane_width}]] \
  [ord::dbu_to_microns $south_y] [ord::dbu_to_microns [expr {$die_height - $top_lane_y - $lane_height}]] \
  [ord::dbu_to_microns [expr {$column_pitch - $lane_width}]] [ord::dbu_to_microns [expr {$row_pitch - $lane_height}]]]

write_db $build/2_1_floorplan.odb
