source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/2_5_scan.odb

# CHANNELS
# The channels are kept mainly for the top's repeaters and pipeline
# registers. While the logic is placed, partial blockages hold each channel
# to a quarter of its area, and they are removed before repair puts its
# repeaters along the channels. Hard blockages would push the register block
# up the thin west strip, where its own paths grow by hundreds of ps.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
    set lane($index) [$inst getBBox]
  }
}
proc microns {box} {
  lmap corner $box { ord::dbu_to_microns $corner }
}

set channels [list [create_blockage -max_density 25 -region [microns [list \
  [$lane(0) xMax] [$lane(0) yMin] [$lane(1) xMin] [$lane(7) yMax]]]]]
for {set row 1} {$row < 4} {incr row} {
  set west [expr {2 * $row}]
  set below [expr {$west - 2}]
  lappend channels [create_blockage -max_density 25 -region [microns [list \
    [$lane($west) xMin] [$lane($below) yMax] [$lane([expr {$west + 1}]) xMax] [$lane($west) yMin]]]]
}

# GLOBAL PLACEMENT
# The top's cells fill 3% of the core, so the default bin grid (512 by 512)
# would mostly time empty bins. Placement is driven by wire length alone,
# since the resizer's passes inside timing-driven placement took longer than
# the repair that follows and gained nothing.
global_placement -density 0.55 -bin_grid_count 128

foreach blockage $channels {
  odb::dbBlockage_destroy $blockage
}

# STRIPS
# Each unit goes to the strip that the floorplan plans for it: the register
# port, its crossing, the register block and the broadcast root in the south
# strip, each row's stage and descriptor side in the west strip beside that
# row, and the result side in the east strip. Left to itself the placer put
# the register block in the channel of rows 1 and 2, and the trial route
# congested there. The placer diverges at its first step with region
# constraints, and the detailed placer then pushes every other cell out of
# the regions, port buffers too, so each member is moved once to the nearest
# spot of its strip, and legalization keeps it close to that spot.
set core [$block getCoreArea]
proc move_into {name box patterns} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set members 0
  set area 0
  foreach inst [$block getInsts] {
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance_name]} {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        $inst setLocation $x $y
        incr members
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  puts [format "strip %s: %d cells, %.1f%% of its area" $name $members \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
  if {$members == 0} { error "no cells for strip $name" }
}

move_into south [list [$core xMin] [$core yMin] [$core xMax] [$lane(0) yMin]] \
  {u_reg_port/* u_core_reset/* u_reg_block/* u_table_command/*}
for {set row 0} {$row < 4} {incr row} {
  set west [expr {2 * $row}]
  set east [expr {$west + 1}]
  move_into west_$row [list [$core xMin] [$lane($west) yMin] [$lane($west) xMin] [$lane($west) yMax]] \
    [list [format {g_row\[%d\].u_row_stage/*} $row] [format {g_lane\[%d\].u_west/*} $west] \
      [format {g_lane\[%d\].u_west/*} $east]]
  move_into east_$row [list [$lane($east) xMax] [$lane($east) yMin] [$core xMax] [$lane($east) yMax]] \
    [list [format {g_lane\[%d\].u_east/*} $west] [format {g_lane\[%d\].u_east/*} $east]]
}

write_db $build/3_1_global_place.odb
