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
