source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
set build $::env(BUILD)
set mode $::env(MODE)
open_design $build/6_final.odb

# CONSTRAINTS AS SIGNOFF READS THEM
# The SDC comes first and the parasitics after it. The lanes are timed by
# their own views, so only the top's parasitics are read.
set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

write_timing_report $build/reports/6_final_timing_$mode.rpt
