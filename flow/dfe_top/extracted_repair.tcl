source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/eco_reroute.tcl
set build $::env(BUILD)
open_design $build/5_4_fix.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# The fix stage repairs on placement estimates, which run 12's extracted
# route did not bear out: 1,020 pins over 100 ps (most of them the east
# lanes' descriptor pins across the row channels and hold cells' outputs)
# and 135 hold endpoints short by up to 25 ps at FF. This stage repairs once
# more on the extracted wires of the fixed route, and routes only the nets
# that it changes.
file mkdir $build/reports
read_extracted $build/5_4_fix.spef
write_timing_report $build/reports/5_5_before.rpt
puts [format "before: setup %.1f ps, setup endpoints over %d, hold endpoints over %d" \
  [sta::worst_slack -max] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
eco_start

# TRANSITION
# Nets over 90 ps are repaired, 10 ps inside the B0 limit, so that the B0
# ECO keeps within its share of the cells. Every other net is held. The new
# wires are not extracted, hence the margin.
set_max_transition 90 [current_design]
report_check_types -max_slew -violators > $build/reports/5_5_slew.rpt
set slow_nets {}
foreach line [split [exec cat $build/reports/5_5_slew.rpt] \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
}
puts "nets over 90 ps: [dict size $slow_nets]"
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
# Sizing and swaps only: they keep every net, so the extracted wires still
# hold for the changed cells
if {[sta::worst_slack -max] < 5.0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}

# HOLD
# 8 ps past the A0 uncertainty, as in the fix stage, with the HB delay cells
# freed as there
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells

# Legalized as eco_legalize does, but new and resized cells keep a site
# from their neighbours. On run 12's
# fixed route the first try of this stage stopped in detailed routing with
# a scan flop's SI pin left without an access point (DRT-1231) among the
# 2,085 cells that it had added, resized or moved.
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

# INCREMENTAL ROUTE
if {[llength $touched] > 0} {
  set violations [eco_reroute $touched $build/reports/5_5_]
} else {
  eco_fill
  set violations 0
}
write_db $build/5_5_repair.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
