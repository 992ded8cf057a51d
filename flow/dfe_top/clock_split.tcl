# Clock wires that are too slow for their buffers, split on the extracted
# layout by the fix stage. Needs clock.tcl.

# The clock buffers, clock gates and their output nets, from both clock ports
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set nets [list [[$block findBTerm core_clk] getNet] [[$block findBTerm reg_clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[string match {BUF*} $master] || [string match {HB*} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

# A clock load over the given transition at any corner gets a buffer of its
# own at the wire's split point, which halves the wire that one driver
# sees. The tree builder's and the repair's
# wire buffers drive up to 130 um of trunk to the west strip and the west
# lanes' leaves, which on global-route wires read up to 190 ps at SS; a
# 16-drive buffer in their place still read 175 ps, so the wire, not the
# driver, sets it (run 11). The limit is set on the whole design for this
# session only, and only the inputs of the tree's own buffers are taken
# from its report; registers' clock pins stay in the report only. Returns
# the buffers added.
proc split_slow_clock_wires {limit report prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set clock_nets [clock_network_nets]
  # Inputs of the tree's own buffers, by the name that the report prints
  set buffer_inputs [dict create]
  dict for {name net} $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set buffer_inputs [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $iterm
      }
    }
  }
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set added 0
  foreach line [split [exec cat $report] \n] {
    if {![regexp {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    if {![dict exists $buffer_inputs $name]} continue
    set load [dict get $buffer_inputs $name]
    dict unset buffer_inputs $name
    set net [$load getNet]
    # The driver is a buffer or the clock port
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$driver eq ""} {
      puts "clock load $name left as it is: no driver found"
      continue
    }
    set place [split_point $driver [centre [$load getInst]]]
    incr added
    set split_net [clock_net ${prefix}_$added]
    clock_buffer ${prefix}_$added $master {*}$place $net $split_net
    $load disconnect
    $load connect $split_net
    puts [format "clock load %s: buffer %s_%d at %.1f, %.1f um" $name $prefix $added \
      {*}[lmap v $place { expr {$v / 1000.0} }]]
  }
  return $added
}

# A leaf whose register clock pins read over the given transition at any
# corner gets more drivers beside its own, on the same input, at the same
# depth, so the registers keep their arrival within a few ps. Registers over
# the given reach from the driver move in groups along the leaf's longer
# extent, each group no longer than the reach, to a driver at the group's
# middle. A slow leaf with every register within reach gives the half on the
# far side of its longer extent to one new driver. Run 17 halved two leaves
# about their median, which kept a half that still spanned 87 um of the west
# strip, or one 45 um away from its driver, and those pins read 60.4 ps at TT
# against 60. Returns the original drivers, whose nets lose registers and
# must be routed again.
proc split_slow_leaves {limit reach_um report prefix} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set clock_nets [clock_network_nets]
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set leaves [dict create]
  foreach line [split [exec cat $report] \n] {
    if {![regexp {^(\S+/CLK)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $clock_nets [$net getName]]} continue
    dict set leaves [$net getName] $net
  }

  set drivers {}
  set added 0
  dict for {name net} $leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
      puts "clock leaf $name left as it is: no buffer drives it"
      continue
    }

    # Registers out of reach of the driver
    lassign [centre $driver] driver_x driver_y
    set far {}
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { lappend far $iterm }
    }
    set pool [expr {[llength $far] ? $far : $sinks}]
    set xs [lmap iterm $pool { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $pool { lindex [centre [$iterm getInst]] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set order [lsort -integer -indices [expr {$axis == 0 ? $xs : $ys}]]
    set sorted [lmap index $order { lindex $pool $index }]

    if {[llength $far]} {
      set groups {}
      set group {}
      foreach iterm $sorted {
        set at [lindex [centre [$iterm getInst]] $axis]
        if {[llength $group] && $at - $group_start > $reach} {
          lappend groups $group
          set group {}
        }
        if {![llength $group]} { set group_start $at }
        lappend group $iterm
      }
      lappend groups $group
    } else {
      # Median split: the half nearer the driver stays on it
      set half [expr {[llength $sorted] / 2}]
      set low [lrange $sorted 0 [expr {$half - 1}]]
      set high [lrange $sorted $half end]
      set driver_at [lindex [centre $driver] $axis]
      set low_at [expr {[tcl::mathop::+ {*}[lmap iterm $low { lindex [centre [$iterm getInst]] $axis }]] / [llength $low]}]
      set high_at [expr {[tcl::mathop::+ {*}[lmap iterm $high { lindex [centre [$iterm getInst]] $axis }]] / [llength $high]}]
      set groups [list [expr {abs($low_at - $driver_at) > abs($high_at - $driver_at) ? $low : $high}]]
    }

    foreach moved $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [centre [$iterm getInst]] 0 }]] / [llength $moved]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $moved { lindex [centre [$iterm getInst]] 1 }]] / [llength $moved]}]
      incr added
      set leaf_net [clock_net ${prefix}_$added]
      clock_buffer ${prefix}_$added [$driver getMaster] $x $y [[$driver findITerm A] getNet] $leaf_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      puts [format "clock leaf %s: %d of %d registers moved to %s_%d at %.1f, %.1f um" \
        $name [llength $moved] [llength $sinks] $prefix $added [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    lappend drivers $driver
  }
  return $drivers
}
