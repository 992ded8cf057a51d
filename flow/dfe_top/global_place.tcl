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
# port, its crossing, the register block and the broadcast root in the west
# half of the south strip, each row's stage and descriptor side in the west
# strip beside that row and the mouth of its channel, and the result side in
# the east strip beside its row. Left to itself the placer put the register
# block in the channel of rows 1 and 2. Region constraints make the placer
# diverge at its first step, a second placement pass inside blockages left a
# quarter of the cells outside, and clamping each cell into its strip stacked
# whole units at the strip corners. So the cells of each strip are spread
# over it by rank: their order in x and in y from the placement is kept, and
# the ranks are laid out evenly over the strip's width and height.
set core [$block getCoreArea]

proc map_into {name box patterns} {
  set block [ord::get_db_block]
  lassign $box x0 y0 x1 y1
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance_name]} {
        lappend members $inst
        break
      }
    }
  }
  set count [llength $members]
  if {$count == 0} { error "no cells for strip $name" }

  set area 0
  foreach axis {0 1} low [list $x0 $y0] high [list $x1 $y1] {
    set order [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] $axis] }]]
    set rank 0
    foreach entry $order {
      set inst [lindex $entry 0]
      set master [$inst getMaster]
      set size [expr {$axis ? [$master getHeight] : [$master getWidth]}]
      set place [expr {round($low + ($rank + 0.5) * double($high - $low) / $count - $size / 2.0)}]
      set place [expr {min(max($place, $low), $high - $size)}]
      set location [$inst getLocation]
      lset location $axis $place
      $inst setLocation {*}$location
      incr rank
      if {$axis} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }
  puts [format "strip %s: %d cells, %.1f%% of its area" $name $count \
    [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# The broadcast root takes the south-west corner, at the foot of the west
# strip that its wires climb to the row stages.
set trunk [expr {([$lane(0) xMax] + [$lane(1) xMin]) / 2}]
set root_east [expr {[$core xMin] + 40 * [$block getDbUnitsPerMicron]}]
map_into root [list [$core xMin] [$core yMin] $root_east [$lane(0) yMin]] {u_table_command/*}
map_into south [list $root_east [$core yMin] $trunk [$lane(0) yMin]] \
  {u_reg_port/* u_core_reset/* u_reg_block/*}
for {set row 0} {$row < 4} {incr row} {
  set west [expr {2 * $row}]
  set east [expr {$west + 1}]
  set bottom [expr {$row == 0 ? [$lane($west) yMin] : [$lane([expr {$west - 2}]) yMax]}]
  map_into west_$row [list [$core xMin] $bottom [$lane($west) xMin] [$lane($west) yMax]] \
    [list [format {g_row\[%d\].u_row_stage/*} $row] [format {g_lane\[%d\].u_west/*} $west] \
      [format {g_lane\[%d\].u_west/*} $east]]
  map_into east_$row [list [$lane($east) xMax] $bottom [$core xMax] [$lane($east) yMax]] \
    [list [format {g_lane\[%d\].u_east/*} $west] [format {g_lane\[%d\].u_east/*} $east]]
}

write_db $build/3_1_global_place.odb
