# Clock balance after the clock stage: the branches' arrivals and the delay
# buffers that even them, on global-route or extracted wires. Needs clock.tcl.

# Delay buffers that even the clock in one pass, one for each 14 ps at FF:
# every tap to the latest tap, every lane pin to the latest lane pin, and
# the register trunk as well where the lanes' lead then falls more than
# 10 ps short of their insertion. Taps and lane pins are dicts of FF
# arrivals; the result lists buffer names with a count for each.
proc clock_inserts {taps pins lane_insertion} {
  set tap_goal [tcl::mathfunc::max {*}[dict values $taps]]
  set lane_goal [tcl::mathfunc::max {*}[dict values $pins]]
  set inserts {}
  dict for {tap time} $taps {
    set count [expr {round(($tap_goal - $time) / 14.0)}]
    if {$count > 0} { lappend inserts register_clock_tap_$tap $count }
  }
  dict for {lane time} $pins {
    regexp {g_lane\\?\[(\d+)\\?\]} $lane -> index
    set count [expr {round(($lane_goal - $time) / 14.0)}]
    if {$count > 0} { lappend inserts lane_clock_leaf_$index $count }
  }
  set lead [expr {$tap_goal - $lane_goal}]
  if {$lead < $lane_insertion - 10.0} {
    foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
      if {[string match register_clock_* [[$iterm getInst] getName]]} {
        lappend inserts [[$iterm getInst] getName] [expr {round(($lane_insertion - $lead) / 14.0)}]
      }
    }
  }
  return $inserts
}

# The FF arrivals of each tap's registers (mean) and of each lane's clock pin
proc clock_figures {tap_pins lanes} {
  report_worst_slack -max > /dev/null
  set taps [dict map {tap pins} $tap_pins { mean_arrival $pins FF }]
  set pins [dict create]
  foreach lane $lanes {
    dict set pins [$lane getName] [arrival [get_pins "[$lane getName]/core_clk"] FF]
  }
  return [list $taps $pins]
}

proc clock_summary {label taps pins} {
  set tap_goal [tcl::mathfunc::max {*}[dict values $taps]]
  set lane_goal [tcl::mathfunc::max {*}[dict values $pins]]
  return [format "%s: taps %.1f to %.1f, lane pins %.1f to %.1f, lead %.1f ps at FF" $label \
    [tcl::mathfunc::min {*}[dict values $taps]] $tap_goal [tcl::mathfunc::min {*}[dict values $pins]] $lane_goal \
    [expr {$tap_goal - $lane_goal}]]
}

# Each tap's registers by tap name, and the lane instances
proc clock_branches {} {
  set tap_pins [dict create]
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^register_clock_tap_(south_west|south_east|south_gated|west_\d|east_\d)$} $name -> tap]} {
      dict set tap_pins $tap [clock_sinks $inst]
    } elseif {[[$inst getMaster] getName] eq "dfe_lane"} {
      lappend lanes $inst
    }
  }
  return [list $tap_pins $lanes]
}

# The lane's insertion delay to its registers: the clock tree path of its FF view
proc lane_insertion_ff {} {
  set view [string map {"{corner}" FF} [lindex $::env(MACRO_LIBS) 0]]
  set text [read [open $view]]
  if {![regexp {pin\("core_clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> insertion]} {
    error "no clock tree path for core_clk in $view"
  }
  return $insertion
}

# Adds the delay buffers that clock_inserts lists, named prefix_1, prefix_2 ...
proc add_clock_inserts {inserts prefix} {
  set block [ord::get_db_block]
  set added 0
  foreach {name count} $inserts {
    for {set step 0} {$step < $count} {incr step} {
      incr added
      insert_delay [$block findInst $name] ${prefix}_$added
    }
  }
  return $added
}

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
# own at the elbow of its wire, the corner of the driver's row and the
# load's column (or the other corner where that one lies on a lane), or in
# its middle where the wire runs mostly one way, which halves the wire that
# one driver sees. The tree builder's and the repair's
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
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend lanes [$inst getBBox] }
  }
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
    lassign $driver driver_x driver_y
    lassign [centre [$load getInst]] load_x load_y
    # A wire that runs mostly one way is split in its middle, and any other
    # at its elbow
    set dx [expr {abs($load_x - $driver_x)}]
    set dy [expr {abs($load_y - $driver_y)}]
    set middle [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]]
    if {min($dx, $dy) < 0.25 * max($dx, $dy)} {
      set candidates [list $middle]
    } else {
      set candidates [list [list $load_x $driver_y] [list $driver_x $load_y] $middle]
    }
    set place ""
    foreach corner $candidates {
      lassign $corner x y
      set free 1
      foreach box $lanes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set free 0 }
      }
      if {$free} { set place $corner; break }
    }
    if {$place eq ""} { set place [list $load_x $load_y] }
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
