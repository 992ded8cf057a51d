# Repair puts repeaters along a net's Steiner tree, which often crosses a
# lane, and the legalizer then moves each one to the nearest free row. On a
# wire that runs east to west across a lane that is north for some and south
# for others: a read-back wire of row 0 so zigzagged twice between the south
# strip and the channel of rows 0 and 1, over 640 ps. So every repeater tree
# that runs east to west takes one side of each lane that it crosses: the
# north side where the tree's own pins lie mostly near the lane's north edge,
# and otherwise the south side, where the plan routes each row's crossing
# traffic. Trees that run north to south keep to the nearest row, since M7
# carries them over the lane, and so do cells within reach of a lane's west
# or east side.
proc move_off_lanes {} {
  global tree_cache
  array unset tree_cache
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {10 * $dbu}]
  set north_band [expr {35 * $dbu}]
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
      lassign [tree_span $inst] direction mean_y
      if {$direction eq "north_south"} break
      if {[$box yMax] - $mean_y < $north_band} {
        $inst setLocation $x [$box yMax]
      } else {
        $inst setLocation $x [expr {[$box yMin] - [$master getHeight]}]
      }
      incr moved
      break
    }
  }
  puts "cells moved off the lanes to their north or south side: $moved"
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The net that drives a repeater tree, found by walking up through repeaters
proc tree_root {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_repeater $driver]} { return $net }
    set inst $driver
  }
  return ""
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The direction of a repeater tree, from the spread of its driver and of the
# pins that it finally reaches, and the mean height of those pins. A cell that
# is no repeater counts as a tree of its own nets. Scan inputs are left out:
# the stitched chain adds the next register's SI pin to a data net, which can
# move the mean height across the north band and send the repeaters of one
# tree to both sides of a lane.
proc tree_span {inst} {
  global tree_cache
  if {[is_repeater $inst]} {
    set root [tree_root $inst]
    if {$root eq ""} { return [list north_south 0] }
    set nets [list $root]
  } else {
    set root ""
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" || [$net isSpecial] ? [continue] : $net}
    }]
  }
  if {$root ne "" && [info exists tree_cache($root)]} { return $tree_cache($root) }

  set xs {}
  set ys {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other eq $inst && $root eq ""} continue
      if {[$iterm isInputSignal] && [is_repeater $other]} {
        foreach out [$other getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
        continue
      }
      if {[$iterm isOutputSignal] && [is_repeater $other]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      lassign [pin_location $iterm] x y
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

  if {[llength $xs] < 2} {
    set span [list north_south 0]
  } else {
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set span [list [expr {$width > $height ? "east_west" : "north_south"}] $mean_y]
  }
  if {$root ne ""} { set tree_cache($root) $span }
  return $span
}
