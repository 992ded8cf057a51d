source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/wire_split.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/route_overflow.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco_reroute.tcl
source flow/dfe_top/clock_reroute.tcl
source flow/dfe_top/reference.tcl
source flow/dfe_top/hold_delay.tcl
source flow/dfe_top/hold_trim.tcl
set build $::env(BUILD)
open_design $build/b0_eco.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"

# Port delays at the FF session's register for hold and the SS session's
# for setup, as in the A0 trim
set ::clock_tree_built 1
set hold_sdc [referred_sdc flow/dfe_top/dfe_top_b0_func.sdc $build/reports/b0_reference_FF.tcl $build/reports/b0_last_hold.sdc]
set setup_sdc [referred_sdc flow/dfe_top/dfe_top_b0_func.sdc $build/reports/b0_reference_SS.tcl $build/reports/b0_last_setup.sdc]
read_sdc $hold_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
# The lane clock pins carry the A0 trim's 12 ps of extra setup uncertainty,
# for the early derate on the lane's own clock tree that its views lack, so
# that hold repair does not spend that margin
set_clock_uncertainty -setup 39 [get_pins -of_objects [get_cells -filter "ref_name == dfe_lane" *] -filter "lib_pin_name == core_clk"]

set start_shapes [frozen_shapes]
eco_start

# EXTRACTED PARASITICS
# The first pass repairs on placement estimates for the wires that it
# changes, and its incremental route can still leave a pin over 100 ps on
# the routed wires: run 17's whole B0 run read 4 pins over, up to 105.6 ps
# on lane 6's desc_data[39]. Here every pin is checked on the routed wires,
# against 95 ps for the difference between this extraction and sign-off's.
estimate_parasitics -placement
read_extracted $build/b0_eco.spef
write_timing_report $build/reports/b0_last_before.rpt
set_max_transition 95 [current_design]
report_check_types -max_slew -violators > $build/reports/b0_last_slew.rpt
set_max_transition 100 [current_design]
set slew_pins [regexp -all {\(VIOLATED\)} [exec cat $build/reports/b0_last_slew.rpt]]
puts [format "before: setup %.1f ps, hold %.1f ps, hold endpoints over %d, pins over 95 ps %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count min] $slew_pins]

# TRANSITION
# As in the first pass: slow wires split, then only the nets still over
# repaired, with every other net held
set leftover {}
foreach line [split [exec cat $build/reports/b0_last_slew.rpt] \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  dict set leftover [get_full_name [get_nets -of_objects $pin]] 1
}
puts "nets over 95 ps: [dict size $leftover]"
set splits [split_slow_nets $build/reports/b0_last_slew.rpt b0_last_split]
puts "slow nets split: $splits"
if {$splits > 0} {
  estimate_parasitics -placement
  read_extracted $build/b0_eco.spef
}
if {[dict size $leftover] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach name [dict keys $leftover] {
    [sta::sta_to_db_net [get_nets $name]] setDoNotTouch 0
  }
  for {set split 1} {$split <= $splits} {incr split} {
    set net [$block findNet b0_last_split_$split]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  # Sized on placement estimates with 25 ps in hand: run 19 sized these nets
  # with 10 and left the wires to two of its new buffers at 100.7 and
  # 100.1 ps once routed.
  repair_design -slew_margin 25 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# SETUP
# Gates only, on the routed wires of the first pass, where its hold cells
# took the setup margin
read_session_sdc $setup_sdc $build/b0_eco.spef
puts [format "setup at the SS reference: %.1f ps" [sta::worst_slack -max]]
if {[sta::worst_slack -max] < 5} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}
set hold_sdc [matched_hold_sdc $setup_sdc $hold_sdc $build/b0_eco.spef $build/reports/b0_last_hold_matched.sdc]

# HOLD
# Only where the routed wires left an endpoint short of the 10 ps
# uncertainty, or of 13 ps at the input ports and lane outputs and 18 ps at the
# lane clock pins. Port setup is read as the SS session reads it.
puts "clock pins held to 13 and 18 ps of hold uncertainty: [boundary_hold_uncertainty 13 18]"
if {[sta::worst_slack -min] < 0} {
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 2 -setup_margin 5
  set_dont_use $delay_cells
  for {set round 0} {$round < 3 && [delay_hold_misses b0_last_hold_delay_$round 2 5] > 0} {incr round} {
    estimate_parasitics -placement
    read_extracted $build/b0_eco.spef
  }
}

# SETUP GUARD
# As in the A0 hold stage, but B0 adds, sizes and moves cells only, so the
# hold cells on paths within 5 ps of setup at the SS reference are swapped
# and none is taken out
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == dfe_lane" *] -filter "lib_pin_name == core_clk"]
set setup_view {
  read_session_sdc $setup_sdc $build/b0_eco.spef
  set_clock_uncertainty -setup 39 $lane_clock_pins
}
set hold_view {
  read_session_sdc $hold_sdc $build/b0_eco.spef
  set_clock_uncertainty -setup 39 $lane_clock_pins
  puts "clock pins held to 13 and 18 ps of hold uncertainty: [boundary_hold_uncertainty 13 18]"
}
puts "hold cells changed for setup: [release_setup $setup_view $hold_view 5 1 0]"
eval $setup_view
puts [format "setup at the SS reference after the guard: %.1f ps, endpoints over %d" [sta::worst_slack -max] [sta::endpoint_violation_count max]]
eval $hold_view
puts [format "after: setup %.1f ps, hold %.1f ps, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::endpoint_violation_count min]]

eco_legalize

# DISTURBANCE
# Both passes together, against the A0 top's cells without taps and fill
set names [split [string trim [exec cat $build/reports/b0_touched.txt]] \n]
set logic_cells [lindex [lindex $names 0] 1]
set disturbed {}
foreach name [lrange $names 1 end] {
  dict set disturbed $name 1
}
set touched [eco_touched]
foreach inst $touched {
  dict set disturbed [$inst getName] 1
}
set share [expr {100.0 * [dict size $disturbed] / $logic_cells}]
set report [open $build/reports/b0_disturbance.rpt w]
puts $report [format "disturbed %d of %d top cells without taps, %.2f%% (at most 4%%)" [dict size $disturbed] $logic_cells $share]
close $report
puts [exec cat $build/reports/b0_disturbance.rpt]
puts "cells added, resized or moved in this pass: [llength $touched]"
if {$share > 4.0} {
  error [format "the ECO disturbs %.2f%% of the top's cells" $share]
}

# ROUTE
if {[llength $touched] > 0} {
  set violations [eco_reroute $touched $build/reports/b0_last_]
  if {$violations > 0} {
    set violations [reroute_named_clocks $build/reports/b0_last_]
  }
} else {
  eco_fill
  set violations 0
}
if {$violations > 0} {
  write_db $build/b0_last_failed.odb
  error "$violations routing violations left"
}

# FROZEN ITEMS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {[frozen_shapes] ne $start_shapes} {
  error "the ECO changed a lane's place or the power grid"
}

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches
puts "nets renamed apart from instances: [rename_nets_apart]"
write_db $build/6_final.odb
write_def $build/6_final.def
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} ? [$master getName] : [continue]}
}]]
write_verilog -remove_cells $physical $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
