# Earliest arrival at a pin or port at one corner, in ps
proc earliest {pin corner} {
  set time ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$time eq "" || $arrival < $time} { set time $arrival }
      }
    }
    $paths finish
  }
  return $time
}

# What taking a buffer out costs a path at one corner: the buffer and both
# its wires, from the driver of its input to the last of its loads, since the
# joined net is routed straight. Run 22's first trim charged the buffer alone
# and its routed result missed hold by 5.3 ps at FF.
proc removal_cost {cell corner} {
  set input [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
  set output [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == Y"]]
  set pins [get_pins -quiet -of_objects $input -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $input -filter "direction == input"]
  if {[llength $pins] + [llength $ports] != 1} { return "" }

  # A port is timed at its pin in the top instance. Where that pin is not
  # found, the cost starts at the buffer's input and leaves out the port's
  # wire, which the 2 ps of margin covers.
  if {[llength $ports]} {
    set driver [sta::find_pin [get_full_name [lindex $ports 0]]]
    if {$driver eq "" || $driver eq "NULL"} {
      set driver [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
  } else {
    set driver [lindex $pins 0]
  }
  set start [earliest $driver $corner]
  set cost ""
  foreach load [get_pins -of_objects $output -filter "direction == input"] {
    set time [earliest $load $corner]
    if {$start eq "" || $time eq ""} { return "" }
    if {$cost eq "" || $time - $start > $cost} { set cost [expr {$time - $start}] }
  }
  return $cost
}

# Takes hold buffers out of the netlist: each one's loads go over to its
# input net, whose wires are taken out for the route that follows. Returns
# the joined nets by name.
proc take_out_buffers {cells} {
  set merged_nets {}
  foreach inst $cells {
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      puts "hold buffer $name drives a port, kept"
      continue
    }
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    dict set merged_nets [$input getName] $input
  }
  dict for {name net} $merged_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $merged_nets
}

# SETUP GUARD
# Hold repair times setup against the FF session's port reference, and
# several stages each add hold cells to the same port path. Run 25's final
# top missed setup by 50.6 ps at the SS reference on lane 0's descriptor
# inputs through three RVT hold cells of about 112 ps at SS each, where the
# same paths kept over 50 ps of hold at FF. The setup repair cannot speed
# these cells up, since the faster HB4 views are barred.
# Each path that misses setup_margin at the SS reference first gets its hold
# cells swapped to the SLVT HB4, the slowest first, then loses them (where
# removals is set), while
# every endpoint behind a cell keeps the change's cost and hold_floor of hold
# at both corners. A swap's cost and gain are the cell's own delay there,
# scaled by the Liberty delays below. The two views are scripts that read
# the session's SDC for setup and for hold. Returns the cells changed.

# HB4xp67 at 1 fF, 20 ps input slew at FF and 50 ps at SS, in ps
set hb4_delay {R {FF 46.1 SS 104.1} L {FF 38.0 SS 78.7} SL {FF 33.3 SS 64.1}}

# A change to a hold cell fits where every endpoint behind it keeps the
# change's cost at each corner and floor more. The costs are then charged
# to the budgets.
proc charge_budget {budget_name name costs floor} {
  upvar 1 $budget_name budget
  set loads [lmap pin [get_fanout -from [get_pins "$name/Y"] -endpoints_only -flat] { get_full_name $pin }]
  if {![llength $loads]} { return 0 }
  foreach load $loads {
    dict for {corner cost} $costs {
      if {![dict exists $budget $load $corner] || [dict get $budget $load $corner] < $cost + $floor} { return 0 }
    }
  }
  foreach load $loads {
    dict for {corner cost} $costs {
      dict set budget $load $corner [expr {[dict get $budget $load $corner] - $cost}]
    }
  }
  return 1
}

proc release_setup {setup_view hold_view setup_margin hold_floor {removals 1}} {
  uplevel #0 $setup_view
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [expr {[get_property $point arrival]}]
      if {$previous ne "" && ![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
        set name [get_full_name [$pin instance]]
        if {[regexp {(^|/)(hold\d+|hold_delay_\d+_\d+)$} $name]} {
          lappend cells $name [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells
  }
  puts [format "setup guard: %d endpoints within %.1f ps at the SS reference, worst %.1f ps" \
    [expr {[llength $ends] / 3}] $setup_margin [expr {[llength $ends] ? [lindex $ends 1] : 0.0}]]

  uplevel #0 $hold_view
  sta::worst_slack -min
  set budget [dict create]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
      set endpoint [get_full_name [$path pin]]
      set slack [get_property $path slack]
      if {![dict exists $budget $endpoint $corner] || $slack < [dict get $budget $endpoint $corner]} {
        dict set budget $endpoint $corner $slack
      }
    }
  }

  set swapped {}
  set taken {}
  set short 0
  foreach {endpoint slack cells} $ends {
    set need [expr {$setup_margin - $slack}]
    foreach {name delay} $cells {
      if {[dict exists $swapped $name]} { set need [expr {$need - [dict get $swapped $name]}] }
      if {[dict exists $taken $name]} { set need [expr {$need - $delay}] }
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $cells]

    # Swaps to the SLVT cell
    foreach {name delay} $order {
      if {$need <= 0} break
      if {[dict exists $swapped $name] || [dict exists $taken $name]} continue
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^HB4xp67_ASAP7_75t_(R|L)$} $master -> vt]} continue
      set input [get_pins "$name/A"]
      set output [get_pins "$name/Y"]
      set costs [dict create]
      foreach corner $::corners {
        set old [dict get $::hb4_delay $vt $corner]
        set new [dict get $::hb4_delay SL $corner]
        set own [expr {$corner eq "SS" ? $delay : [earliest $output $corner] - [earliest $input $corner]}]
        dict set costs $corner [expr {$own * (1.0 - $new / $old)}]
      }
      if {![charge_budget budget $name $costs $hold_floor]} continue
      set gain [expr {$delay * (1.0 - [dict get $::hb4_delay SL SS] / [dict get $::hb4_delay $vt SS])}]
      dict set swapped $name $gain
      set need [expr {$need - $gain}]
    }

    # Removals
    foreach {name delay} $order {
      if {$need <= 0 || !$removals} break
      if {[dict exists $swapped $name] || [dict exists $taken $name]} continue
      set cell [get_cells $name]
      set costs [dict create]
      foreach corner $::corners {
        dict set costs $corner [removal_cost $cell $corner]
      }
      if {"" in [dict values $costs] || ![charge_budget budget $name $costs $hold_floor]} continue
      dict set taken $name [sta::sta_to_db_inst $cell]
      set need [expr {$need - $delay}]
    }
    if {$need > 0} {
      incr short
    }
  }
  foreach name [dict keys $swapped] {
    replace_cell [get_cells $name] HB4xp67_ASAP7_75t_SL
  }
  take_out_buffers [dict values $taken]
  puts "setup guard: [dict size $swapped] hold cells swapped to SLVT, [dict size $taken] taken out, $short endpoints still within the margin"
  return [expr {[dict size $swapped] + [dict size $taken]}]
}
