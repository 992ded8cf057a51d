source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/lanes.tcl
set build $::env(BUILD)
open_design $build/5_0_balance.odb
source flow/dfe_top/cells.tcl
set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc

# scan_en stays free in the flow, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# The top routes on M2 to M7. Over the lanes only M7 is free, and a third of
# its tracks carry the reservation's obstructions.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
# global_route stops with an error on any overflow, and so does this stage
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold repair may use the HB delay cells, as after the clock tree
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2
set_dont_use $delay_cells

global_route -start_incremental
move_off_lanes
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt

# ANTENNAS
repair_antennas
check_antennas -report_file $build/reports/5_1_antennas.rpt

check_placement -verbose
global_connect
write_db $build/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
write_timing_report $build/reports/5_1_grt_timing.rpt
