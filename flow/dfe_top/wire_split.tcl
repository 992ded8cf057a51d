# Where a buffer splits a wire from driver to load, both given as x y in
# DBU: in the middle of a wire that runs mostly one way, else at its elbow
# (the corner of the driver's row and the load's column, or the other corner
# where that one lies on a lane), else in the middle. On the load where each
# of these lies on a lane.
proc split_point {driver load} {
  lassign $driver driver_x driver_y
  lassign $load load_x load_y
  set dx [expr {abs($load_x - $driver_x)}]
  set dy [expr {abs($load_y - $driver_y)}]
  set middle [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
  if {min($dx, $dy) < 0.25 * max($dx, $dy)} {
    set candidates [list $middle]
  } else {
    set candidates [list [list $load_x $driver_y] [list $driver_x $load_y] $middle]
  }
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes [$inst getBBox] }
  }
  foreach corner $candidates {
    lassign $corner x y
    set free 1
    foreach box $lanes {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set free 0 }
    }
    if {$free} { return $corner }
  }
  return $load
}

# The middle of a pin's shapes, or of its cell where it has none. A lane's
# pin lies on its edge, far from the lane's middle: run 17's last repair
# placed the buffers for lane 6's descriptor pins at the lane's middle, which
# legalization then moved away, and left pins at up to 393 ps.
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$iterm getInst]]
}

# Data nets whose load pins read over the limit on their extracted wires get
# a buffer at the split point between the driver and those pins, which move
# to it. Repair sizes a net on its placement estimate, which misses the
# detours of a routed wire: run 16's B0 ECO repaired the 44 pins over 100 ps
# on its estimates and left 10 of them over 100 on the new extraction, among
# them wire18022/A at 127.9 ps both before and after. Pins of a net that a
# port or a clock drives, and output pins, are left to repair. Returns the
# buffers added.
proc split_slow_nets {report prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set slow [dict create]
  foreach line [split [exec cat $report] \n] {
    if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} continue
    dict lappend slow [$net getName] $iterm
  }

  set added 0
  dict for {name loads} $slow {
    set net [[lindex $loads 0] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set xs [lmap iterm $loads { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [pin_centre $iterm] 1 }]
    set load [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set place [split_point [pin_centre $driver] $load]

    incr added
    set split_net [odb::dbNet_create $block ${prefix}_$added]
    set inst [odb::dbInst_create $block $master ${prefix}_$added]
    $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [lindex $place 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $split_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $split_net
    }
    puts [format "slow net %s: %d pins moved to %s_%d at %.1f, %.1f um" \
      $name [llength $loads] $prefix $added {*}[lmap v $place { expr {$v / 1000.0} }]]
  }
  return $added
}
