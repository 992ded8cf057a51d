source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/clock_balance.tcl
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
# ones, in the count that suits both corners best. Repair in the same session stopped after
# these edits with inconsistent parasitics (EST-0104), even after a whole new
# global route, so repair follows in a stage of its own.
file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/5_0_congestion.rpt

# CLOCK BALANCE
# One pass only: a second global route in the same session left routes
# missing (EST-0026 on over 1,000 pins, the core_clk port net among them),
# so the rounds after the first measured broken wires and spread the lane
# pins from 373 to 439 ps at FF (run 11). The fix stage evens the clock once
# more on the extracted wires.
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
estimate_parasitics -global_routing
lassign [clock_branches] tap_pins lanes
set insertion [lane_insertion]
lassign [clock_figures $tap_pins $lanes] taps pins
puts "clock balance on routed wires, [clock_summary before $taps $pins], lane insertion [corner_times $insertion]"
set trims [add_clock_inserts [clock_inserts $taps $pins $insertion] clock_trim]
puts "clock balance on routed wires: $trims delay buffers"
detailed_placement
check_placement -verbose

write_db $build/5_0_balance.odb
