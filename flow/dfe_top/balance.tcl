source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
set build $::env(BUILD)
open_design $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The clock stage balances on wire estimates at M5's resistance. On run 08's
# routed layout the branches to rows 0 and 1 and the lane leaves came out 25
# to 52 ps slower than that, which cut the lanes' lead and missed hold at
# their input pins. On the global route's wires the taps, the lane pins and
# the lead are balanced again, each by more delay buffers ahead of the early
# ones, one for each 14 ps at FF. Repair in the same session stopped after
# these edits with inconsistent parasitics (EST-0104), even after a whole new
# global route, so repair follows in a stage of its own.
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/5_0_congestion.rpt

# CLOCK BALANCE
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
estimate_parasitics -global_routing

set tap_pins [dict create]
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^register_clock_tap_(south_west|south_east|south_gated|west_\d|east_\d)$} $name -> tap]} {
    dict set tap_pins $tap [clock_sinks $inst]
  } elseif {[[$inst getMaster] getName] eq "dfe_lane"} {
    lappend lanes $inst
  }
}
set register_pins [concat {*}[dict values $tap_pins]]

set view [string map {"{corner}" FF} [lindex $::env(MACRO_LIBS) 0]]
set text [read [open $view]]
if {![regexp {pin\("core_clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> lane_insertion]} {
  error "no clock tree path for core_clk in $view"
}

proc early_by {arrivals goal} {
  dict filter $arrivals script {key time} { expr {$time < $goal - 10.0} }
}

# Each round routes the whole design again, which moves the clock wires by
# up to about 20 ps (run 11), so a goal fixed at the first round's latest
# arrival was left behind, and after seven rounds the taps stayed 43 ps apart.
# The goal is now the latest arrival of each round, and after three rounds
# of delay buffers the balance stops where it is: the fix stage evens the
# taps and lane pins again on the extracted wires, where no whole new route
# follows.
set trims 0
set rounds 3
for {set round 1} {1} {incr round} {
  report_worst_slack -max > /dev/null
  set taps [dict map {tap pins} $tap_pins { mean_arrival $pins FF }]
  set pins [dict create]
  foreach lane $lanes {
    dict set pins [$lane getName] [arrival [get_pins "[$lane getName]/core_clk"] FF]
  }
  set tap_goal [tcl::mathfunc::max {*}[dict values $taps]]
  set lane_goal [tcl::mathfunc::max {*}[dict values $pins]]
  set lead [expr {[mean_arrival $register_pins FF] - [tcl::mathop::+ {*}[dict values $pins]] / [llength $lanes]}]
  puts [format "clock balance %d: taps %.1f to %.1f, lane pins %.1f to %.1f, lead %.1f against %.1f ps at FF" $round \
    [tcl::mathfunc::min {*}[dict values $taps]] [tcl::mathfunc::max {*}[dict values $taps]] \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]] $lead $lane_insertion]

  set inserts {}
  dict for {tap time} [early_by $taps $tap_goal] {
    lappend inserts register_clock_tap_$tap [expr {max(1, round(($tap_goal - $time) / 14.0))}]
  }
  dict for {lane time} [early_by $pins $lane_goal] {
    regexp {g_lane\\?\[(\d+)\\?\]} $lane -> index
    lappend inserts lane_clock_leaf_$index [expr {max(1, round(($lane_goal - $time) / 14.0))}]
  }
  # The register trunk is delayed only once taps and lanes are even, since
  # both change the lead.
  if {![llength $inserts] && $lead < $lane_insertion - 10.0} {
    set port_net [[$block findBTerm core_clk] getNet]
    foreach iterm [$port_net getITerms] {
      if {[string match register_clock_* [[$iterm getInst] getName]]} {
        lappend inserts [[$iterm getInst] getName] [expr {max(1, round(($lane_insertion - $lead) / 14.0))}]
      }
    }
  }
  if {![llength $inserts]} break
  if {$round > $rounds} {
    puts "clock balance stopped after $rounds rounds with [expr {[llength $inserts] / 2}] branches still early"
    break
  }

  # Each round routes the whole design again, since repair stopped on the
  # parasitics that incremental routes left behind (EST-0104).
  foreach {name count} $inserts {
    for {set step 0} {$step < $count} {incr step} {
      incr trims
      insert_delay [$block findInst $name] clock_trim_$trims
    }
  }
  detailed_placement
  global_route -congestion_report_file $build/reports/5_0_congestion.rpt
  estimate_parasitics -global_routing
}
puts "clock balance on routed wires: $trims delay buffers"


write_db $build/5_0_balance.odb
