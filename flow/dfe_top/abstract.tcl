source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/6_final.odb
read_sdc flow/dfe_top/dfe_top_view.sdc
read_spef $build/6_final.spef

# One corner per session, since a session with several corners gives the fast view the
# slow corner's delays
file mkdir $build/views
write_timing_model -library_name dfe_top_$corner -cell_name dfe_top $build/views/dfe_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/dfe_top.lef
}
