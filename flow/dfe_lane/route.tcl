source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/5_1_grt.odb

# FILL
# The pin-access blockages have done their work once placement is final. They go before
# fill, because an empty gap in a row cuts its n-well off from the row's taps.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill goes in ahead of detailed routing, so that the router sees it. Each Vt needs its
# own, since a gap next to an SLVT cell takes an SLVT filler. Decap cells are left out:
# with them the router's first pass had done a tenth of the lane after 17 minutes.
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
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
