source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
set build $::env(BUILD)
set mode $::env(MODE)
open_design $build/6_final.odb

# CONSTRAINTS AS SIGNOFF READS THEM
# The SDC comes first and the parasitics after it, since a load set later is timed wrongly
# until the parasitics are read again. Each corner reads the file on its own.
set ::clock_tree_built 1
read_sdc flow/dfe_lane/dfe_lane_$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

write_timing_report $build/reports/6_final_timing_$mode.rpt

# SRAM CLOCK LEAD ON THE ROUTED TREE
if {$mode eq "func"} {
  set srams [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set file [open $build/reports/6_final_sram_lead.rpt w]
  report_lead $srams $file
  close $file
  puts [exec grep "^lead" $build/reports/6_final_sram_lead.rpt]
}
