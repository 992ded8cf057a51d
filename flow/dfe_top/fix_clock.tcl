source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/clock_balance.tcl
source flow/dfe_top/eco.tcl
set build $::env(BUILD)
open_design $build/5_3_split.odb
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
file mkdir $build/reports
extract_and_read $build/5_3_split.spef
write_timing_report $build/reports/5_3_split.rpt
puts "before: setup endpoints over [sta::endpoint_violation_count max], hold endpoints over [sta::endpoint_violation_count min]"

# CLOCK BALANCE ON THE EXTRACTED WIRES
# The balance stage evens the taps and the lane pins on global-route wires,
# which the detailed route follows only roughly. Here the arrivals are final,
# so one pass of delay buffers, one for each 14 ps at FF, brings every tap to
# the latest tap and every lane pin to the latest lane pin. The register
# trunk is delayed as well if the lanes' lead then falls short of their
# insertion. Only the nets that this touches are routed again, and repair
# follows in a session of its own, since this one has ended an incremental
# route already.
lassign [clock_branches] tap_pins lanes
set lane_insertion [lane_insertion_ff]
lassign [clock_figures $tap_pins $lanes] taps pins
puts "[clock_summary {extracted clock} $taps $pins] against $lane_insertion ps"
set inserts [clock_inserts $taps $pins $lane_insertion]

set trims 0
if {[llength $inserts]} {
  eco_start
  set trims [add_clock_inserts $inserts clock_final_trim]
  eco_legalize
  set violations [eco_route [eco_touched] $build/reports/5_3_clock_]
  if {$violations > 0} {
    write_db $build/5_3_failed.odb
    error "$violations routing violations left after the clock balance"
  }
}
# The database is written before any new extraction, which drops the
# router's patches
write_db $build/5_3_clock.odb
puts "clock balance on extracted wires: $trims delay buffers"
if {$trims > 0} {
  extract_and_read $build/5_3_clock.spef
  lassign [clock_figures $tap_pins $lanes] taps pins
  puts [clock_summary {balanced clock} $taps $pins]
}
