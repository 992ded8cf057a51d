source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/port_skew.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/route_overflow.tcl
source flow/dfe_top/eco_reroute.tcl
source flow/dfe_top/clock_reroute.tcl
source flow/dfe_top/reference.tcl
source flow/dfe_top/hold_trim.tcl
set build $::env(BUILD)
open_design $build/5_11_last_eco.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Hold is judged with the port delays referred to the register that a
# session of FF alone picks, as sign-off's FF session refers them, and setup
# below with the SS session's register (reference.tcl)
set ::clock_tree_built 1
set hold_sdc [referred_sdc flow/dfe_top/dfe_top_func.sdc $build/reports/5_12_reference_FF.tcl $build/reports/5_13_hold.sdc]
set setup_sdc [referred_sdc flow/dfe_top/dfe_top_func.sdc $build/reports/5_12_reference_SS.tcl $build/reports/5_13_setup.sdc]
read_sdc $hold_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

eco_start
estimate_parasitics -placement
read_extracted $build/5_12_eco_wires.spef
file mkdir $build/reports
write_timing_report $build/reports/5_13_before.rpt
proc summary {label} {
  puts [format "%s: setup %.1f ps, setup endpoints over %d, hold %.1f ps, hold endpoints over %d" $label \
    [sta::worst_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min]]
}
summary before

# Earliest and latest arrival of a pin's rising clock at one corner, in ps
proc arrival_range {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# PORT REGISTER SKEW
# Sign-off takes each port register's clock midway between its early and late
# arrival and holds it within 44.45 ps of the mean. The reset synchronizers'
# first stages are timed without clock latency, so they are left out here as
# sign-off leaves them out. Run 21 read row 1's west strip up to 48.8 ps
# early at SS, on leaves of one tap that the routed wires had made faster
# than the others.
set skew_bound [expr {0.05 * 889}]
set port_pins [lmap pin [dict get [port_register_pins] core_clk] {
  expr {[string match {u_core_reset/*} [get_full_name $pin]] ? [continue] : $pin}
}]
proc port_offsets {} {
  sta::worst_slack -max
  set offsets {}
  foreach corner $::corners {
    set times [lmap pin $::port_pins { tcl::mathop::+ {*}[arrival_range $pin $corner] }]
    set times [lmap time $times { expr {$time / 2} }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach pin $::port_pins time $times {
      dict set offsets [get_full_name $pin] $corner [expr {$time - $mean}]
    }
  }
  return $offsets
}
proc report_port_skew {label offsets} {
  foreach corner $::corners {
    set worst 0.0
    set over 0
    dict for {name by_corner} $offsets {
      set offset [dict get $by_corner $corner]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > $::skew_bound} {
        incr over
      }
    }
    puts [format "port skew %s %s: worst %+.1f ps at %s, %d of %d over %.2f ps" \
      $label $corner $worst $worst_name $over [dict size $offsets] $::skew_bound]
  }
}

# Leaves more than 25 ps early get a delay buffer ahead of them (about 22 ps
# at SS and 14 ps at FF), unless a register below would then come within 12
# ps of the late bound, and leaves more than 28 ps late are sized up one
# step, in two rounds. The margins
# cover sign-off's own extraction, which read run 21's worst register at
# -48.8 ps where this session reads -41.3 ps.
set step {SS 22.2 FF 14.0}
set delayed 0
set offsets [port_offsets]
report_port_skew before $offsets
for {set round 1} {$round <= 2} {incr round} {
  set leaves {}
  dict for {name by_corner} $offsets {
    set net [get_nets -of_objects [get_pins $name]]
    set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    dict for {corner offset} $by_corner {
      dict lappend leaves $leaf $corner $offset
    }
  }
  set changed 0
  dict for {leaf pairs} $leaves {
    set early 0
    set late 0
    set blocked 0
    foreach {corner offset} $pairs {
      if {$offset < -25} { set early 1 }
      if {$offset > 28} { set late 1 }
      if {$offset + [dict get $step $corner] > $skew_bound - 12} { set blocked 1 }
    }
    set inst [sta::sta_to_db_inst [get_cells $leaf]]
    if {$early && !$blocked && [$inst findITerm A] ne "NULL"} {
      incr delayed
      incr changed
      insert_delay $inst port_skew_delay_$delayed
      puts "port skew: delay buffer ahead of $leaf"
    } elseif {$late} {
      incr changed [upsize_clock_drivers [list [get_pins "$leaf/[expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]"]]]
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
  read_extracted $build/5_12_eco_wires.spef
  set offsets [port_offsets]
  report_port_skew "round $round" $offsets
}

# HOLD BUFFER TRIM
# The hold buffers of the tree and repair stages were sized on earlier wires
# and clocks, and run 21 left 12.0% of the top's cell area in them against
# the 10% limit, while most of their endpoints kept 20 to 40 ps of hold slack
# at FF. A hold buffer is taken out where every endpoint that it reaches keeps
# its cost and 2 ps more at both corners, against the B0 hold
# uncertainties (10 ps, 13 ps at the boundaries, 18 ps at the lane clock
# pins), so that B0 has little left to add. Each removal is charged to the
# budget of all its endpoints, so buffers in one chain share one budget, and
# a buffer is kept where the joined wire would be longer than 15 um, or 60 um
# behind a strong driver.
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == dfe_lane" *] -filter "lib_pin_name == core_clk"]
set_clock_uncertainty -hold 10 [all_clocks]
puts "clock pins held to 13 and 18 ps of hold uncertainty: [boundary_hold_uncertainty 13 18]"
sta::worst_slack -min
set budget [dict create]
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
    set endpoint [get_full_name [$path pin]]
    set slack [get_property $path slack]
    if {![dict exists $budget $endpoint $corner] || $slack < [dict get $budget $endpoint $corner]} {
      dict set budget $endpoint $corner $slack
    }
  }
}

# Half the perimeter of the joined net's pins, in um. A hold buffer often
# drives the long wire to its register alone, and its driver, another delay
# cell or a lane output, would then drive it: run 22's first trim left 99
# such wires over 150 ps at SS.
proc joined_length {inst} {
  set xs {}
  set ys {}
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [centre [$iterm getInst]] x y
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# An input port, with its BUFx4 driving cell, or a buffer or inverter of x4
# and up drives the joined wire of a longer trim
proc strong_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [regexp {^(BUF|INV)x([4-9]|1[0-9]|2[0-9])f?_} [[[$driver getInst] getMaster] getName]]
}

# The repair stages name their hold buffers holdN, inside the top's modules too
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    lappend hold_cells [get_cells [$inst getName]]
  }
}
set trimmed {}
set kept_for_budget 0
set kept_for_fanout 0
set kept_for_length 0
foreach cell $hold_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {[joined_length $inst] > ([strong_driver $inst] ? 60 : 15)} {
    incr kept_for_length
    continue
  }
  set output [get_pins -of_objects $cell -filter "lib_pin_name == Y"]
  set endpoints [lmap pin [get_fanout -from $output -endpoints_only -flat] { get_full_name $pin }]
  if {[llength $endpoints] == 0 || [llength $endpoints] > 16} {
    incr kept_for_fanout
    continue
  }
  set delays [dict create]
  foreach corner $corners {
    dict set delays $corner [removal_cost $cell $corner]
  }
  set fits [expr {"" ni [dict values $delays]}]
  foreach endpoint $endpoints {
    foreach corner $corners {
      if {!$fits} break
      if {![dict exists $budget $endpoint $corner]} {
        set fits 0
      } elseif {[dict get $budget $endpoint $corner] < [dict get $delays $corner] + 2} {
        set fits 0
      }
    }
  }
  if {!$fits} {
    incr kept_for_budget
    continue
  }
  foreach endpoint $endpoints {
    foreach corner $corners {
      dict set budget $endpoint $corner [expr {[dict get $budget $endpoint $corner] - [dict get $delays $corner]}]
    }
  }
  lappend trimmed [sta::sta_to_db_inst $cell]
}
puts "hold buffers: [llength $hold_cells], trimmed [llength $trimmed], kept for their endpoints' budget $kept_for_budget, for fanout $kept_for_fanout, for the joined wire's length $kept_for_length"

set merged_nets [take_out_buffers $trimmed]
# A joined net keeps its extracted wires to the old load only, so the new
# loads are timed without a wire until the route below. That reads hold
# worse and setup better than the routed wires will, and the setup margin
# below covers the latter.
puts "nets joined across trimmed buffers: [dict size $merged_nets]"

# The extracted wires name the nets and cells that the trim took out, which
# every later read of them reports
suppress_message STA 1648
suppress_message STA 1650

# Back to the A0 uncertainties
set_clock_uncertainty -hold 5 [all_clocks]
unset_clock_uncertainty -hold [concat [all_registers -clock_pins] $lane_clock_pins]
estimate_parasitics -placement
read_extracted $build/5_12_eco_wires.spef
summary "after trim"

# TRANSITION
# B0 holds data and clock pins to 100 ps and freezes the clock tree, and run
# 22's B0 run read a clock leaf's input at 112.7 ps after one size step here.
# Clock drivers are sized up step by step until their loads are within 90 ps
# at SS, and data nets are repaired to 95 ps.
proc clock_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  set worst [clock_load_slew $net]
  if {$worst <= 90} continue
  set cell [get_cells [$driver getName]]
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|ICG)x([0-9]+f?)_ASAP7_75t_(S?L)$} $master -> family size vt]} {
    puts "clock slew: [$net getName] at [format %.1f $worst] ps, driver [$driver getName] ($master) left as it is"
    continue
  }
  set sizes [dict get $clock_sizes $family]
  set first $master
  set before $worst
  while {$worst > 90} {
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    if {$next eq ""} break
    replace_cell $cell ${family}x${next}_ASAP7_75t_$vt
    set size $next
    set worst [clock_load_slew $net]
  }
  if {[get_property $cell ref_name] eq $first} {
    puts "clock slew: [$net getName] at [format %.1f $worst] ps, driver [$driver getName] is the largest"
    continue
  }
  incr resized
  puts "clock slew: [$net getName] from [format %.1f $before] to [format %.1f $worst] ps, driver [$driver getName] from $first to [get_property $cell ref_name]"
}
puts "clock drivers sized up for transition: $resized"
estimate_parasitics -placement
read_extracted $build/5_12_eco_wires.spef
set_max_transition 95 [current_design]
repair_design -slew_margin 0 -cap_margin 0
set_max_transition 150 [current_design]

# SETUP
# The lanes' views time a lane input without the early derate on the lane's
# own clock tree to its input registers, 11.4 ps at SS on its 228 ps (run
# 21's flat timing read row 3's broadcast into lane 7 at -10.9 ps where the
# flow read +5.0 ps). The lane clock pins carry 12 ps more setup uncertainty
# here, and gates are sized with a 10 ps margin for the new wires. The port
# delays are referred to the SS session's register here.
read_session_sdc $setup_sdc $build/5_12_eco_wires.spef
set_clock_uncertainty -setup 39 $lane_clock_pins
summary "lane clock pins at 39 ps"
if {[sta::worst_slack -max] < 10} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
}
summary "setup at the SS reference"
set hold_sdc [matched_hold_sdc $setup_sdc $hold_sdc $build/5_12_eco_wires.spef $build/reports/5_13_hold_matched.sdc]

# HOLD
# Port setup is read here as the SS session reads it, so hold repair keeps
# the setup sizing's margin
puts "clock pins held to 9 and 14 ps of hold uncertainty: [boundary_hold_uncertainty 9 14]"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -setup_margin 10
set_dont_use $delay_cells
summary after

# LEGALIZATION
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
puts "cells added, resized or moved: [llength $touched], removed: [llength $trimmed]"

# ROUTE
set violations [eco_reroute $touched $build/reports/5_13_]
if {$violations > 0} {
  set violations [reroute_named_clocks $build/reports/5_13_]
}
write_db $build/5_13_trim.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
