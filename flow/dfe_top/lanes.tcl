# Repair puts repeaters along a net's Steiner tree, which often crosses a
# lane, and the legalizer then moves each one to the nearest free row. On a
# wire that runs east to west across the middle of a lane that is north for
# some and south for others: a read-back wire of row 0 so zigzagged twice
# between the south strip and the channel of rows 0 and 1, over 640 ps. A
# cell left on a lane on such a wire therefore goes to the channel or strip
# just south of the lane, where the plan routes each row's crossing traffic.
# Cells on wires that run north to south can keep to the nearest row, since
# M7 carries those wires over the lane, and so can cells within reach of the
# lane's west or east side.
proc move_off_lanes {} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dfe_lane"} {
      lappend lanes [$inst getBBox]
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {$x + [$master getWidth] / 2}]
    set centre_y [expr {$y + [$master getHeight] / 2}]
    foreach box $lanes {
      if {$centre_x <= [$box xMin] || $centre_x >= [$box xMax]} continue
      if {$centre_y <= [$box yMin] || $centre_y >= [$box yMax]} continue
      if {$centre_x - [$box xMin] < $reach || [$box xMax] - $centre_x < $reach} break
      if {[net_span $inst] eq "north_south"} break
      $inst setLocation $x [expr {[$box yMin] - [$master getHeight]}]
      incr moved
      break
    }
  }
  puts "cells moved off the lanes to their south side: $moved"
}

# The direction of the wires through a cell, from the spread of the other
# pins on its nets
proc net_span {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      if {!$found} {
        set box [[$other getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} continue
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 1} { return "north_south" }
  lassign [$inst getLocation] own_x own_y
  lappend xs $own_x
  lappend ys $own_y
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width > $height ? "east_west" : "north_south"}]
}
