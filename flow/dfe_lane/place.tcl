source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/2_3_pdn.odb
read_sdc flow/dfe_lane/dfe_lane_func.sdc

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports leaves out scan_en, which case analysis holds, so its buffer goes in by hand
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_en_port_buffer

repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# New buffers join the supplies, and the grid must still reach every supply pin
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_place.odb

# TIMING AT SS
# Ideal clocks until the tree is built. Path groups are for this report only.
estimate_parasitics -placement
check_setup -verbose

set report $build/reports/3_place_timing.rpt
file mkdir [file dirname $report]
report_worst_slack -max -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $report

set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name macro_read -from $macros
group_path -name macro_write -to $macros
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
