source flow/common/open.tcl
set build $::env(BUILD)

# The views come from the routed lane. CI, which places the lane but does not route it,
# writes them from the placed database with estimated parasitics.
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) eq "place"} {
  open_design $build/3_place.odb
  read_sdc flow/dfe_lane/dfe_lane_view.sdc
  estimate_parasitics -placement
} else {
  open_design $build/6_final.odb
  read_sdc flow/dfe_lane/dfe_lane_view.sdc
  read_spef $build/6_final.spef
}

# One corner per session, so that each view gets its own corner's clock to output
file mkdir $build/views
write_timing_model -library_name dfe_lane_$corner -cell_name dfe_lane $build/views/dfe_lane_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dfe_lane.lef
}
