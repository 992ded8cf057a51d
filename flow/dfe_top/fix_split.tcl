source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/clock_balance.tcl
source flow/dfe_top/clock_split.tcl
source flow/dfe_top/eco.tcl
set build $::env(BUILD)
open_design $build/5_2_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
file mkdir $build/reports
read_extracted $build/5_3_routed.spef
write_timing_report $build/reports/5_3_before.rpt
puts "before: setup endpoints over [sta::endpoint_violation_count max], hold endpoints over [sta::endpoint_violation_count min]"

# SLOW CLOCK WIRES
# Clock buffers whose input is over 95 ps at any corner on the extracted
# wires get a buffer at the elbow of that wire. The B0 constraints hold
# every pin to 100 ps, and the B0 ECO may not touch the clock tree, so the
# tree must meet that figure from A0 on. This comes first, in a session of
# its own, because the new wires must be routed and extracted before the
# clock can be balanced on them.
eco_start
set splits [split_slow_clock_wires 95 $build/reports/5_3_clock_slew.rpt clock_split]
puts "slow clock wires split: $splits"
if {$splits > 0} {
  eco_legalize
  set violations [eco_route [eco_touched] $build/reports/5_3_split_]
  if {$violations > 0} {
    write_db $build/5_3_failed.odb
    error "$violations routing violations left after the clock wires were split"
  }
}
write_db $build/5_3_split.odb
