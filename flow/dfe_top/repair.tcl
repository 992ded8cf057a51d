source flow/common/open.tcl
source flow/dfe_top/lanes.tcl
set build $::env(BUILD)

open_design $build/3_1_global_place.odb
source flow/dfe_top/cells.tcl
read_sdc flow/dfe_top/dfe_top_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The flow leaves scan_en free, so that its tree is built and repaired like
# any other net. Signoff holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew is repaired to 30% inside the limit, so that few nets sit between the
# B0 limit of 100 ps and the A0 limit of 150 ps.
repair_design -slew_margin 30 -cap_margin 20

# Repeaters of a wire that crosses a lane first land on the lane. They are
# moved to its south side, and a second pass repairs the long segments that
# this leaves from legal places.
move_off_lanes
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
move_off_lanes
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The broadcast from the root to the far rows, the core reset and the edge
# links cross much of the engine in one cycle. Slew-driven buffering alone
# leaves them slow, so their repeaters and drivers are sized for delay before
# the tree is built. The cells are legalized first, since legalizing eight
# thousand new buffers afterwards undoes much of the repair.
repair_timing -setup -skip_last_gasp

write_db $build/3_2_repair.odb
