source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/route_overflow.tcl
source flow/dfe_top/eco_reroute.tcl
source flow/dfe_top/clock_reroute.tcl
set build $::env(BUILD)
open_design $build/5_9_hold.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

eco_start
estimate_parasitics -placement
read_extracted $build/5_10_hold_wires.spef
file mkdir $build/reports
write_timing_report $build/reports/5_11_before.rpt
puts [format "before: setup %.1f ps, setup endpoints over %d, hold %.1f ps, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]

# SCAN ENABLE DELAY
# In shift mode scan_en arrives with the chain ports, at the mean clock
# arrival, and its short tree reached the SE pins of late-clocked registers
# up to 139.8 ps early at SS on run 21 (67.9 ps at FF). Three delay cells
# between the port and its first buffer delay every SE pin and every lane's
# scan_en pin alike, about 250 ps at SS against the 6 ns that setup leaves.
set scan_net [$block findNet scan_en]
set scan_loads [$scan_net getITerms]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set y [expr {[$port_box yMax] + 2000}]
set driver_net $scan_net
for {set stage 0} {$stage < 3} {incr stage} {
  set cell [odb::dbInst_create $block $delay_master scan_enable_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $driver_net
  set driver_net [odb::dbNet_create $block scan_enable_delay_net_$stage]
  [$cell findITerm Y] connect $driver_net
}
foreach load $scan_loads {
  $load disconnect
  $load connect $driver_net
}
puts "scan_en delayed by 3 cells ahead of [llength $scan_loads] loads"

# SETUP
# Run 21's hold stage read +3.0 ps at SS on its estimate of the new nets and
# -20.4 ps once they were routed, on desc_valid[4] through a hold buffer that
# the stage put at the port. Gates are sized with a margin that covers such an
# estimate, and new hold buffers must leave the same margin.
estimate_parasitics -placement
read_extracted $build/5_10_hold_wires.spef
if {[sta::worst_slack -max] < 10} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}

# HOLD
puts "clock pins held to 9 and 14 ps of hold uncertainty: [boundary_hold_uncertainty 9 14]"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -setup_margin 20
set_dont_use $delay_cells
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
set violations [eco_reroute $touched $build/reports/5_11_]
if {$violations > 0} {
  set violations [reroute_named_clocks $build/reports/5_11_]
}
write_db $build/5_11_last_eco.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
