source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/wire_split.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/eco_reroute.tcl
source flow/dfe_top/port_skew.tcl
set build $::env(BUILD)
set stage $::env(REPAIR_STAGE)
open_design $::env(REPAIR_START)
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"

# scan_en stays free, as in the flow, so that shift paths get hold repair too.
# The shift mode is not repaired here: its flow view refers the ports to a
# register 74 ps earlier at FF than func does (run 13), because OpenSTA
# passes no edge through a clock gate whose SE is held at 1.
set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# Every net keeps its extracted wires, and a net that this stage makes or
# changes is estimated from placement. Without the estimate such a net has
# no wire at all: run 13's repair stage, which reads the extracted wires
# alone, left 44 pins over 150 ps on nets that it had buffered. The
# estimate follows the start of the incremental route, since one made
# before it stops timing repair with EST-0104. Estimates from the global
# route stopped transition repair on a net routed to one of its two pins
# (RSZ-0074).
eco_start
estimate_parasitics -placement
read_extracted $::env(REPAIR_SPEF)
file mkdir $build/reports
write_timing_report $build/reports/${stage}_before.rpt
puts [format "before: setup %.1f ps, setup endpoints over %d, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# PORT REGISTERS
# Run 13 had two of lane 1's descriptor registers 46.8 ps after the mean at
# SS, against 44.45. They sit on the south-west tap, which is 50 ps behind
# the mean. Registers that come within 5 ps of the bound get their leaf
# driver one size up, once: in run 15 this took them from +54.6 to +46.0 ps
# on this stage's view, and a second and third step made them later again
# (+48.2 and +52.8 ps), as the larger input loads the net above. A resized
# cell leaves the estimates inconsistent (EST-0104 at the next repair), so
# the parasitics are read again after it.
set port_pins [port_register_pins]
set late [late_port_registers $port_pins 5.0]
set upsized [expr {[llength $late] > 0 ? [upsize_clock_drivers $late] : 0}]
puts "clock drivers upsized: $upsized"
if {$upsized > 0} {
  late_port_registers $port_pins 5.0
  estimate_parasitics -placement
  read_extracted $::env(REPAIR_SPEF)
}

# TRANSITION
# Nets with a pin over 100 ps are repaired to 90, so that the B0 ECO keeps
# within its share of the cells. Every other net is held.
set_max_transition 100 [current_design]
report_check_types -max_slew -violators > $build/reports/${stage}_slew.rpt
set_max_transition 90 [current_design]
set splits [split_slow_nets $build/reports/${stage}_slew.rpt slew_split_${stage}]
puts "slow nets split: $splits"
if {$splits > 0} {
  estimate_parasitics -placement
  read_extracted $::env(REPAIR_SPEF)
}
set slow_nets {}
foreach line [split [exec cat $build/reports/${stage}_slew.rpt] \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
}
puts "nets over 100 ps: [dict size $slow_nets]"
if {[dict size $slow_nets] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach name [dict keys $slow_nets] {
    [sta::sta_to_db_net [get_nets $name]] setDoNotTouch 0
  }
  repair_design -slew_margin 0 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
}
set_max_transition 150 [current_design]

# SETUP
# Hold buffers are kept, since taking one out reopens its hold path
if {[sta::worst_slack -max] < 5.0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}

# HOLD
# 5 ps past the A0 uncertainty, with the HB delay cells freed as in the fix
# stage. The B0 ECO takes the rest of its 10 ps.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
puts [format "after: setup %.1f ps, setup endpoints over %d, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# LEGALIZATION
# New and resized cells keep a site from their neighbours, as in the repair
# stage, against pins without an access point (DRT-1231)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists eco_master($name)] && $eco_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists eco_status($name)]} {
    $inst setPlacementStatus $eco_status($name)
  }
}
check_placement -verbose
set touched [eco_touched]
puts "cells added, resized or moved: [llength $touched]"

# ROUTE
# Every signal wire is routed again, as in the repair stage. Run 18's last
# repair split 34 slow nets at points a few um apart in the south-west
# corner, and an incremental route of its 1,399 nets stayed at 313
# violations, most of them in the west strip, from its 15th iteration on.
if {[llength $touched] > 0} {
  set violations [eco_reroute [$block getInsts] $build/reports/${stage}_]
} else {
  eco_fill
  set violations 0
}
write_db $::env(REPAIR_OUT)
if {$violations > 0} {
  error "$violations routing violations left"
}
