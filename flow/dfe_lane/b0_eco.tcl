source flow/common/open_corners.tcl
source flow/dfe_lane/report.tcl
set build $::env(BUILD)
set start $::env(START)
open_design $start/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# B0 CONSTRAINTS ON THE A0 LAYOUT
set ::clock_tree_built 1
read_sdc flow/dfe_lane/dfe_lane_b0_func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start/6_final.spef
}

file mkdir $build/reports
write_timing_report $build/reports/b0_before.rpt
report_check_types -max_slew -violators > $build/reports/b0_before_slew.rpt
set slew_pins [regexp -all {\(VIOLATED\)} [exec cat $build/reports/b0_before_slew.rpt]]
puts "before: hold endpoints over [sta::endpoint_violation_count min], slew pins over $slew_pins"

# START STATE
# Fill is left out of every count, since it is removed and placed again
proc frozen_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend shapes [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $shapes]
}
set start_shapes [frozen_shapes]

set lane_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} continue
  incr lane_cells
  if {$type ne "CORE_WELLTAP"} { incr logic_cells }
  set start_master([$inst getName]) [[$inst getMaster] getName]
  set start_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
  set start_status([$inst getName]) [$inst getPlacementStatus]
}

# ROUTING SETUP
# As in the A0 global route, so that rerouted nets keep to the same layers
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

remove_fillers
global_route -start_incremental

# scan_en stays free, as in the flow, so that shift paths get hold repair too. Its
# minimum delay from the shift constraints is kept, since B0's hold margin also
# reaches the scan enable pins.
unset_case_analysis [get_ports scan_en]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min 30 [get_ports scan_en]

# TRANSITION REPAIR
# A 10% margin on every net pulled about 70 nets between 90 and 100 ps into the
# ECO, most of them buffered. Here drivers are upsized first, since a resized
# driver keeps its wire and one touched cell mends the whole net.
proc slew_violators {limit file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition 100 [current_design]
  set nets {}
  foreach line [split [exec cat $file] \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return [dict keys $nets]
}

proc worst_slew {nets} {
  set worst 0
  foreach pin [get_pins -of_objects $nets] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Nets from 96 ps up are sized as well, because the router also reroutes wires
# next to new cells (one untouched net went from 99.2 to 106.2 ps). Each gets the
# smallest size that reaches 90 ps, or failing that its fastest size under 95 ps.
# The driver's own input nets are rerouted too, so they must stay under 90 ps or
# their earlier value. Registers keep their size.
set slew_guard 96
set slew_target 90
set slew_ceiling 95
set resized_drivers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach name [slew_violators $slew_guard $build/reports/b0_slew_pass$pass.rpt] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[regexp {^(ASYNC_DFF|DFF|SDF|ICG|DHL|DLL)} $master]} continue
    if {![regexp {^(.+?)x\d+f?_ASAP7_75t_S?L$} $master -> function]} continue

    set inputs [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
    set input_slew [expr {max($slew_target, [worst_slew $inputs])}]
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set candidates {}
    foreach cell [lsort -unique [lmap lib_cell [get_lib_cells */${function}x*_ASAP7_75t_*] {get_name $lib_cell}]] {
      if {$cell eq $master || ![regexp "^${function}x\\d+f?_ASAP7_75t_S?L\$" $cell]} continue
      set cell_area [get_property [lindex [get_lib_cells */$cell] 0] area]
      if {$cell_area >= $area} { lappend candidates [list $cell $cell_area] }
    }

    set best $master
    set best_slew $slew_ceiling
    foreach candidate [lsort -real -index 1 $candidates] {
      set cell [lindex $candidate 0]
      replace_cell $inst $cell
      if {[worst_slew $inputs] > $input_slew} continue
      set slew [worst_slew $net]
      if {$slew <= $slew_target} {
        set best $cell
        break
      }
      if {$slew < $best_slew} {
        set best $cell
        set best_slew $slew
      }
    }
    replace_cell $inst $best
    if {$best ne $master} { incr changed }
  }
  incr resized_drivers $changed
  if {$changed == 0} break
}

# What sizing cannot mend is buffered, 10% below the limit to cover new wires whose
# parasitics are estimated here. Every other net is held, so that repair_design
# works on the leftovers only.
set leftover [slew_violators 100 $build/reports/b0_slew_leftover.rpt]
puts "transition repair: $resized_drivers drivers upsized, [llength $leftover] nets left over the limit"
if {[llength $leftover] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach name $leftover {
    [sta::sta_to_db_net [get_nets $name]] setDoNotTouch 0
  }
  repair_design -slew_margin 10 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# HOLD REPAIR
# 5 ps beyond the 10 ps uncertainty. The incremental route also reroutes clock wires,
# which moved one launch register's arrival at FF by 3.6 ps, and a margin of 2 ps then
# left an untouched scan path 0.5 ps short. The HB delay cells are freed here only, as
# in the top's tree stage, because at FF they give the most delay for their area.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells

# LEGALIZE NEW AND RESIZED CELLS
# Unchanged cells are LOCKED, so that the placer moves only what repair touched
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_master($name)] && $start_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_status($name)]} {
    $inst setPlacementStatus $start_status($name)
  }
}
check_placement -verbose

# DISTURBANCE
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    incr added
    lappend touched $inst
  } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
    incr resized
    lappend touched $inst
  } elseif {$start_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    lappend touched $inst
  }
}
set removed [expr {$lane_cells + $added - [llength [$block getInsts]]}]
# The share counts against the lane's cells without taps and fill, since
# those physical cells are not part of the netlist that the limit protects.
set share [expr {100.0 * [llength $touched] / $logic_cells}]
set report [open $build/reports/b0_disturbance.rpt w]
puts $report [format "added %d, resized %d, moved %d, removed %d" $added $resized $moved $removed]
puts $report [format "disturbed %d of %d lane cells without taps, %.2f%% (at most 4%%)" [llength $touched] $logic_cells $share]
puts $report [format "disturbed %.2f%% of all %d lane instances, taps included" [expr {100.0 * [llength $touched] / $lane_cells}] $lane_cells]
close $report
puts [exec cat $build/reports/b0_disturbance.rpt]
if {$removed != 0} {
  error "$removed cells of the A0 lane were removed"
}
if {$share > 4.0} {
  error [format "the ECO disturbs %.2f%% of the lane's cells" $share]
}

# FILL
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# INCREMENTAL ROUTE
# Every net on a new, resized or moved cell loses its wires and is routed again
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets rerouted: [dict size $nets]"
global_route -end_incremental -congestion_report_file $build/reports/b0_congestion.rpt

detailed_route -output_drc $build/reports/b0_route_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Routing violations: $violations"
check_antennas -report_file $build/reports/b0_antennas.rpt
if {$violations > 0} {
  write_db $build/b0_failed.odb
  error "$violations routing violations left"
}

# FROZEN ITEMS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {[frozen_shapes] ne $start_shapes} {
  error "the ECO changed a macro's place or the power grid"
}

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} ? [$master getName] : [continue]}
}]]
write_verilog -remove_cells $physical $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
