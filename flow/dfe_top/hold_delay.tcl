# HOLD DELAY CELLS
# repair_timing -hold left 21 descriptor inputs of lanes 1 and 3 up to
# 30 ps short at FF on run 25's routed top and inserted nothing for them
# (RSZ-0064), where their paths kept over 180 ps of setup at SS. Such a
# register input gets a chain of LVT delay cells right ahead of its D pin,
# so that the chain drives one short wire. A cell gives at least 25 ps at FF
# there, and is charged 120 ps of setup at SS: the first such chains read
# 82 to 115 ps a cell at SS on their routed wires, behind the slow edge of
# a port's input buffer. The chain aims at hold_margin of hold and leaves
# setup_margin of setup. Returns the number of cells added.
proc delay_hold_misses {prefix hold_margin setup_margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set added 0
  set short 0
  # The paths are read out first, since any later query may free them
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  set misses {}
  foreach {pin hold} $ends {
    lappend misses $pin $hold [get_property $pin slack_max]
  }
  foreach {pin hold setup} $misses {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} {
      incr short
      continue
    }
    set count [expr {int(ceil(($hold_margin - $hold) / 25.0))}]
    while {$count > 0 && $setup - 120.0 * $count < $setup_margin} {
      incr count -1
    }
    if {$count == 0} {
      incr short
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set register [$iterm getInst]
    set net [$iterm getNet]
    $iterm disconnect
    set location [$register getLocation]
    for {set step 0} {$step < $count} {incr step} {
      incr added
      set cell [odb::dbInst_create $block $master ${prefix}_$added]
      $cell setLocation [lindex $location 0] [lindex $location 1]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block ${prefix}_net_$added]
      [$cell findITerm Y] connect $net
    }
    $iterm connect $net
  }
  puts "hold delay cells: $added ahead of D pins, [expr {[llength $misses] / 3}] endpoints short of $hold_margin ps, $short left as they are"
  return $added
}
