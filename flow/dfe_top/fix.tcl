source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/eco.tcl
set build $::env(BUILD)
open_design $build/5_3_clock.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
file mkdir $build/reports
read_extracted $build/5_4_clocked.spef
write_timing_report $build/reports/5_4_before.rpt
puts "before: setup endpoints over [sta::endpoint_violation_count max], hold endpoints over [sta::endpoint_violation_count min]"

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
set violations [eco_route $touched $build/reports/5_4_]
write_db $build/5_4_fix.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
