source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
set build $::env(BUILD)
open_design $build/3_2_stitch.odb
read_sdc flow/dfe_lane/dfe_lane_func.sdc

# scan_en stays free in the flow, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of its own, with no control over how
# far it leads the registers. They are hung on a tap of their own once the register tree
# stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# REGISTER TREE
# The platform estimates clock wires at 51 mohm/um, and M5 has 19
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

# SRAM CLOCK TAP
# The SRAM clock leaves the clock port ahead of the register tree's root buffer, through
# a root buffer over the macro band and a leaf buffer beside each SRAM's clock pin. The
# leaves sit outside the halo and the pin-access blockage of their macro.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK
set pin_boxes [lmap sram $srams { [$sram findITerm clk] getBBox }]
set root_x [expr {[tcl::mathop::+ {*}[lmap box $pin_boxes { $box xCenter }]] / [llength $srams]}]
set root_y [expr {[tcl::mathop::+ {*}[lmap box $pin_boxes { $box yCenter }]] / [llength $srams]}]
set root [odb::dbInst_create $block $buffer_master sram_clock_root]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $sram_clock

set clearance [expr {round(4.5 * $dbu)}]
set index 0
foreach sram $srams box $pin_boxes {
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  $leaf_net setSigType CLOCK
  set leaf [odb::dbInst_create $block $leaf_master sram_clock_leaf_$index]
  set west [expr {[$box xCenter] - [[$sram getBBox] xMin] < [[$sram getBBox] xMax] - [$box xCenter]}]
  set x [expr {$west ? [[$sram getBBox] xMin] - $clearance - [$leaf_master getWidth] : [[$sram getBBox] xMax] + $clearance}]
  $leaf setLocation $x [$box yCenter]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $sram_clock
  [$leaf findITerm Y] connect $leaf_net
  [$sram findITerm clk] connect $leaf_net
  incr index
}

# REGISTER TREE DELAY
# From the port the SRAM path takes about 90 ps at FF through its two buffers, and the
# register tree 125 to 170 ps. Two more buffers ahead of the register tree's roots
# (the registers' own and the clock gates') bring the lead to the 45 ps that the SRAM
# inputs need at FF, so that hold there is met by skew and not by buffers.
set delay_stages 2
set register_roots [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $root ? $iterm : [continue]}
}]
set root_box [[[lindex $register_roots 0] getInst] getBBox]
set driver_net $clock_net
for {set stage 1} {$stage <= $delay_stages} {incr stage} {
  set delay [odb::dbInst_create $block $buffer_master register_clock_delay_$stage]
  set delay_net [odb::dbNet_create $block register_clock_$stage]
  $delay_net setSigType CLOCK
  $delay setLocation [$root_box xMin] [$root_box yMin]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $driver_net
  [$delay findITerm Y] connect $delay_net
  set driver_net $delay_net
}
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $driver_net
}

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The specification asks for 45 ps at FF
file mkdir $build/reports
set lead_file [open $build/reports/4_cts_sram_lead.rpt w]
set lead [report_lead $srams $lead_file]
close $lead_file
puts [exec cat $build/reports/4_cts_sram_lead.rpt]
if {$lead < 45.0} {
  error [format "SRAM clock lead %.1f ps at FF, below 45 ps" $lead]
}

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc flow/dfe_lane/dfe_lane_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR AT SS AND FF
# Hold gets 2 ps beyond its 5 ps uncertainty, against the change that routing brings.
# A margin of 5 ps took 221 buffers against 104, most of them at input ports, and B0
# raises the uncertainty itself.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 2

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/4_cts.odb

# REPORTS
estimate_parasitics -placement
set lead_file [open $build/reports/4_cts_sram_lead.rpt w]
report_lead $srams $lead_file
close $lead_file

write_timing_report $build/reports/4_cts_timing.rpt
