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

write_db $build/3_1_global_place.odb
