source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/route_overflow.tcl
source flow/dfe_top/eco_reroute.tcl
source flow/dfe_top/clock_reroute.tcl
set build $::env(BUILD)
open_design $build/5_7_last_repair.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The last repair routes every signal wire again, so its hold repair, made on
# the wires before that route, can fall short on the new ones: run 18 ended
# 2.25 ps under at FF on lane 0's tbl_rdata[0]. Here the hold paths are
# repaired once more on the final wires, and only the new cells' nets are
# routed, so the other wires stay as they are.
eco_start
estimate_parasitics -placement
read_extracted $build/5_8_final_wires.spef
file mkdir $build/reports
write_timing_report $build/reports/5_9_before.rpt
puts [format "before: setup %.1f ps, setup endpoints over %d, hold %.1f ps, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]

# SETUP
# Run 21's last repair read +5.1 ps at SS on its estimates and -18.2 ps on
# its routed wires, on row 3's broadcast to lane 7, whose driver carries a
# hold buffer for the short branch to lane 6. The gates on such paths are
# sized again here on the final wires. Buffers stay, and the hold repair
# below keeps the setup margin that this leaves.
if {[sta::worst_slack -max] < 3} {
  repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
  puts [format "after setup repair: setup %.1f ps, setup endpoints over %d, hold %.1f ps" \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min]]
}

# HOLD
# 2 ps past the A0 uncertainty covers the difference between the estimate
# of a new net and its routed wire. The B0 ECO takes the rest of its 10 ps.
# At the input ports and lane outputs the uncertainty is 4 ps larger, and at
# the lane clock pins 9 ps larger, for the lane tree's missing derate.
puts "clock pins held to 9 and 14 ps of hold uncertainty: [boundary_hold_uncertainty 9 14]"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2
set_dont_use $delay_cells
puts [format "after: setup %.1f ps, setup endpoints over %d, hold %.1f ps, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count min]]

# LEGALIZATION
# New cells keep a site from their neighbours, as in the repair stages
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
  set violations [eco_reroute $touched $build/reports/5_9_]
  if {$violations > 0} {
    set violations [reroute_named_clocks $build/reports/5_9_]
  }
} else {
  eco_fill
  set violations 0
}
write_db $build/5_9_hold.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
