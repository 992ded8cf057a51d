source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/wire_split.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/route_overflow.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco_reroute.tcl
source flow/dfe_top/clock_reroute.tcl
source flow/dfe_top/reference.tcl
source flow/dfe_top/hold_delay.tcl
set build $::env(BUILD)
set start $::env(START)
open_design $start/6_final.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]

# B0 CONSTRAINTS ON THE A0 LAYOUT
# The lanes enter as their B0 views. The port delays refer to the register
# that a session of FF alone picks, since this pass repairs hold
# (reference.tcl).
set ::clock_tree_built 1
set hold_sdc [referred_sdc flow/dfe_top/dfe_top_b0_func.sdc $build/reports/b0_start_reference_FF.tcl $build/reports/b0_eco_hold.sdc]
set setup_sdc [referred_sdc flow/dfe_top/dfe_top_b0_func.sdc $build/reports/b0_start_reference_SS.tcl $build/reports/b0_eco_setup.sdc]
read_sdc $hold_sdc
set_propagated_clock [all_clocks]
# The lane clock pins carry the A0 trim's 12 ps of extra setup uncertainty,
# for the early derate on the lane's own clock tree that its views lack, so
# that hold repair does not spend that margin
set_clock_uncertainty -setup 39 [get_pins -of_objects [get_cells -filter "ref_name == dfe_lane" *] -filter "lib_pin_name == core_clk"]

# START STATE
set start_shapes [frozen_shapes]
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![$master isBlock]} { incr logic_cells }
}
eco_start

# PARASITICS
# Extracted wires for every net, and a placement estimate for each net that
# the ECO makes or changes, as in the last repair stages of the flow
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $start/6_final.spef
}

file mkdir $build/reports
write_timing_report $build/reports/b0_before.rpt
report_check_types -max_slew -violators > $build/reports/b0_before_slew.rpt
set slew_pins [regexp -all {\(VIOLATED\)} [exec cat $build/reports/b0_before_slew.rpt]]
puts "before: hold endpoints over [sta::endpoint_violation_count min], slew pins over $slew_pins"

# scan_en stays free, as in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# TRANSITION REPAIR
# Slow wires are split first. Then only the nets over the limit are
# repaired, 10% inside it to cover the estimates of the new wires. Every
# other net is held.
set leftover {}
foreach line [split [exec cat $build/reports/b0_before_slew.rpt] \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  dict set leftover [get_full_name [get_nets -of_objects $pin]] 1
}
puts "nets over the transition limit: [dict size $leftover]"
set splits [split_slow_nets $build/reports/b0_before_slew.rpt b0_split]
puts "slow nets split: $splits"

# The new cells leave the estimates inconsistent (EST-0104 at repair), so the
# parasitics are read again
if {$splits > 0} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $start/6_final.spef
  }
}
if {[dict size $leftover] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach name [dict keys $leftover] {
    [sta::sta_to_db_net [get_nets $name]] setDoNotTouch 0
  }
  repair_design -slew_margin 10 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# HOLD REPAIR
# 3 ps beyond the 10 ps uncertainty, for the clock wires that the incremental
# route moves, with the HB delay cells freed as in the flow. At the input
# ports and lane outputs the uncertainty is 3 ps larger, and at the lane clock
# pins 8 ps larger, for the lane tree's missing derate.
# Port setup is read as the SS session reads it.
set hold_sdc [matched_hold_sdc $setup_sdc $hold_sdc $start/6_final.spef $build/reports/b0_eco_hold_matched.sdc]
puts "clock pins held to 13 and 18 ps of hold uncertainty: [boundary_hold_uncertainty 13 18]"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -setup_margin 5
set_dont_use $delay_cells
for {set round 0} {$round < 3 && [delay_hold_misses b0_hold_delay_$round 3 5] > 0} {incr round} {
  estimate_parasitics -placement
  read_extracted $start/6_final.spef
}

eco_legalize

# DISTURBANCE
# The share counts against the top's cells without taps and fill, since those
# physical cells are not part of the netlist that the limit protects. The
# last pass adds its own cells to this list.
set touched [eco_touched]
set share [expr {100.0 * [llength $touched] / $logic_cells}]
set names [open $build/reports/b0_touched.txt w]
puts $names "logic_cells $logic_cells"
foreach inst $touched {
  puts $names [$inst getName]
}
close $names
puts [format "disturbed %d of %d top cells without taps, %.2f%% (at most 4%%)" [llength $touched] $logic_cells $share]
if {$share > 4.0} {
  error [format "the ECO disturbs %.2f%% of the top's cells" $share]
}

# INCREMENTAL ROUTE
set violations [eco_reroute $touched $build/reports/b0_]
if {$violations > 0} {
  set violations [reroute_named_clocks $build/reports/b0_]
}
if {$violations > 0} {
  write_db $build/b0_failed.odb
  error "$violations routing violations left"
}

# FROZEN ITEMS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {[frozen_shapes] ne $start_shapes} {
  error "the ECO changed a lane's place or the power grid"
}

# DATABASE
# Written before extraction, which drops the router's patches. The split
# buffers share their nets' names, which the SPEF would mix up.
puts "nets renamed apart from instances: [rename_nets_apart]"
write_db $build/b0_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/b0_eco.spef
