source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/eco.tcl
set build $::env(BUILD)
open_design $build/5_2_route.odb
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
proc extract_and_read {file} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $file
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}
define_process_corner -ext_model_index 0 X
file mkdir $build/reports
extract_and_read $build/5_3_routed.spef
write_timing_report $build/reports/5_3_before.rpt
puts "before: setup endpoints over [sta::endpoint_violation_count max], hold endpoints over [sta::endpoint_violation_count min]"

# CLOCK BALANCE ON THE EXTRACTED WIRES
# The balance stage evens the taps and the lane pins on global-route wires,
# but each of its rounds routes the design again, which moves the clock
# wires by up to about 20 ps. Here the arrivals are final, so one pass of
# delay buffers, one for each 14 ps at FF, brings every tap to the latest
# tap and every lane pin to the latest lane pin. The register trunk is
# delayed as well if the lanes' lead then falls short of their insertion.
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
set view [string map {"{corner}" FF} [lindex $::env(MACRO_LIBS) 0]]
set text [read [open $view]]
if {![regexp {pin\("core_clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> lane_insertion]} {
  error "no clock tree path for core_clk in $view"
}

proc clock_figures {} {
  report_worst_slack -max > /dev/null
  set taps [dict map {tap pins} $::tap_pins { mean_arrival $pins FF }]
  set pins [dict create]
  foreach lane $::lanes {
    dict set pins [$lane getName] [arrival [get_pins "[$lane getName]/core_clk"] FF]
  }
  return [list $taps $pins]
}

lassign [clock_figures] taps pins
set tap_goal [tcl::mathfunc::max {*}[dict values $taps]]
set lane_goal [tcl::mathfunc::max {*}[dict values $pins]]
set lead [expr {$tap_goal - $lane_goal}]
puts [format "extracted clock: taps %.1f to %.1f, lane pins %.1f to %.1f, lead %.1f against %.1f ps at FF" \
  [tcl::mathfunc::min {*}[dict values $taps]] $tap_goal [tcl::mathfunc::min {*}[dict values $pins]] $lane_goal $lead $lane_insertion]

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
if {$lead < $lane_insertion - 10.0} {
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[string match register_clock_* [[$iterm getInst] getName]]} {
      lappend inserts [[$iterm getInst] getName] [expr {round(($lane_insertion - $lead) / 14.0)}]
    }
  }
}

set trims 0
if {[llength $inserts]} {
  eco_start
  foreach {name count} $inserts {
    for {set step 0} {$step < $count} {incr step} {
      incr trims
      insert_delay [$block findInst $name] clock_final_trim_$trims
    }
  }
  eco_legalize
  set violations [eco_route [eco_touched] $build/reports/5_3_clock_]
  if {$violations > 0} {
    write_db $build/5_3_failed.odb
    error "$violations routing violations left after the clock balance"
  }
  extract_and_read $build/5_3_balanced.spef
  lassign [clock_figures] taps pins
  puts [format "balanced clock: taps %.1f to %.1f, lane pins %.1f to %.1f ps at FF" \
    [tcl::mathfunc::min {*}[dict values $taps]] [tcl::mathfunc::max {*}[dict values $taps]] \
    [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]]]
}
puts "clock balance on extracted wires: $trims delay buffers"

# REPAIR
# The last misses on the extracted wires. Transition is repaired to 97.5 ps
# and hold to 8 ps past the A0 uncertainty, so that the B0 limits of 100 ps
# and 10 ps leave that ECO little to do within its 4% of the cells.
eco_start
repair_design -slew_margin 35 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp

set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells

eco_legalize
set touched [eco_touched]
puts "cells added, resized or moved: [llength $touched]"

# INCREMENTAL ROUTE
set violations [eco_route $touched $build/reports/5_3_]
write_db $build/5_3_fix.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
