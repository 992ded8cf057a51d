source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/route_overflow.tcl
source flow/dfe_top/eco_reroute.tcl
source flow/dfe_top/clock_reroute.tcl
source flow/dfe_top/reference.tcl
source flow/dfe_top/hold_delay.tcl
source flow/dfe_top/hold_trim.tcl
set build $::env(BUILD)
open_design $build/5_13_trim.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"

# Port delays at the FF session's register for hold and the SS session's
# for setup, as in the trim
set ::clock_tree_built 1
set hold_sdc [referred_sdc flow/dfe_top/dfe_top_func.sdc $build/reports/5_14_reference_FF.tcl $build/reports/5_15_hold.sdc]
set setup_sdc [referred_sdc flow/dfe_top/dfe_top_func.sdc $build/reports/5_14_reference_SS.tcl $build/reports/5_15_setup.sdc]
read_sdc $hold_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ROUTED WIRES OF THE TRIM
# The trim's delay buffers ahead of clock leaves were timed on estimated
# wires, and run 22's routed trim read hold at FF 8.1 ps short on registers
# below them (row 1's stage and lane 3's west strip), where the trim's own
# session had read it met. The setup margin at the lane clock pins stays.
eco_start
estimate_parasitics -placement
read_extracted $build/5_14_trim_wires.spef
file mkdir $build/reports
write_timing_report $build/reports/5_15_before.rpt
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == dfe_lane" *] -filter "lib_pin_name == core_clk"]
set_clock_uncertainty -setup 39 $lane_clock_pins
puts [format "before: setup %.1f ps, setup endpoints over %d, hold %.1f ps, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]

# SETUP
# Run 22's hold buffers here cost a descriptor input 8.8 ps on their routed
# wires, so gates are sized with a 10 ps margin.
read_session_sdc $setup_sdc $build/5_14_trim_wires.spef
puts [format "setup at the SS reference: %.1f ps" [sta::worst_slack -max]]
if {[sta::worst_slack -max] < 10} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}
puts [format "after setup sizing: %.1f ps" [sta::worst_slack -max]]
set hold_sdc [matched_hold_sdc $setup_sdc $hold_sdc $build/5_14_trim_wires.spef $build/reports/5_15_hold_matched.sdc]

# HOLD
# 4 ps past the uncertainty covers the estimate of a new cell's wires. Port
# setup is read as the SS session reads it, as in the trim.
puts "clock pins held to 9 and 14 ps of hold uncertainty: [boundary_hold_uncertainty 9 14]"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 4 -setup_margin 10
set_dont_use $delay_cells
for {set round 0} {$round < 3 && [delay_hold_misses hold_delay_$round 4 10] > 0} {incr round} {
  estimate_parasitics -placement
  read_extracted $build/5_14_trim_wires.spef
}

# SETUP GUARD
# Hold cells come out of paths that miss 10 ps of setup at the SS reference
# where hold keeps 2 ps over the boundary uncertainties at both corners
set setup_view {
  read_session_sdc $setup_sdc $build/5_14_trim_wires.spef
  set_clock_uncertainty -setup 39 $lane_clock_pins
}
set hold_view {
  read_session_sdc $hold_sdc $build/5_14_trim_wires.spef
  set_clock_uncertainty -setup 39 $lane_clock_pins
  puts "clock pins held to 9 and 14 ps of hold uncertainty: [boundary_hold_uncertainty 9 14]"
}
puts "hold cells changed for setup: [release_setup $setup_view $hold_view 10 2]"
eval $setup_view
puts [format "setup at the SS reference after the guard: %.1f ps, endpoints over %d" [sta::worst_slack -max] [sta::endpoint_violation_count max]]
eval $hold_view
puts [format "after: setup %.1f ps, setup endpoints over %d, hold %.1f ps, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]

# LEGALIZATION
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists eco_master($name)] && $eco_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists eco_status($name)]} {
    $inst setPlacementStatus $eco_status($name)
  }
}
check_placement -verbose
set touched [eco_touched]
puts "cells added, resized or moved: [llength $touched]"

# ROUTE
if {[llength $touched] > 0} {
  set violations [eco_reroute $touched $build/reports/5_15_]
  if {$violations > 0} {
    set violations [reroute_named_clocks $build/reports/5_15_]
  }
} else {
  eco_fill
  set violations 0
}
write_db $build/5_15_trim_hold.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
