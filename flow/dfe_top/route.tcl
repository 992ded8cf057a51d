source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/5_1_grt.odb

# FILL
# The lanes' placement blockages go before fill. Fill goes in ahead of detailed
# routing, so that the router sees it, with each Vt's own filler cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $build/reports/5_2_antennas.rpt
set violations [drt::detailed_route_num_drvs]
puts "Routing violations: $violations"
write_db $build/5_2_route.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
