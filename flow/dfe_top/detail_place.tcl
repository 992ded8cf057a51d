source flow/common/open.tcl
source flow/dfe_top/lanes.tcl
set build $::env(BUILD)

open_design $build/3_2_repair.odb
source flow/dfe_top/cells.tcl
read_sdc flow/dfe_top/dfe_top_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports scan_en]

# LAST ELECTRICAL REPAIR
# Timing repair removes buffers where that gains delay, which can leave a
# net over the slew limit, so one more pass follows it.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# DETAILED PLACEMENT
move_off_lanes
detailed_placement
optimize_mirroring
check_placement -verbose

# Port and repair buffers join the supplies.
global_connect

write_db $build/3_3_detail_place.odb
