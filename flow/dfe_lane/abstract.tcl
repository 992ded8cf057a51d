source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/3_place.odb
read_sdc flow/dfe_lane/dfe_lane_view.sdc
estimate_parasitics -placement

# One corner per session, so that each view gets its own corner's clock to output
file mkdir $build/views
write_timing_model -library_name dfe_lane_$corner -cell_name dfe_lane $build/views/dfe_lane_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dfe_lane.lef
}
