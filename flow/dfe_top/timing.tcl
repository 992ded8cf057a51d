source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/3_3_detail_place.odb
read_sdc flow/dfe_top/dfe_top_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# TIMING AT SS
# Clocks are ideal before the tree. The lane is timed by its own SS view.
file mkdir $build/reports
set report $build/reports/3_place_timing.rpt
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set file [open $report w]
puts $file [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold wns %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
close $file
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 >> $report
puts [exec grep -E "^(wns|tns|hold|cells)" $report]

# POWER GRID
# M8 and M9 get the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS
