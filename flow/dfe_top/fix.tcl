source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
source flow/dfe_top/clock.tcl
source flow/dfe_top/clock_balance.tcl
source flow/dfe_top/clock_split.tcl
source flow/dfe_top/wire_split.tcl
source flow/dfe_top/net_names.tcl
source flow/dfe_top/eco.tcl
source flow/dfe_top/eco_reroute.tcl
set build $::env(BUILD)
open_design $build/5_2_route.odb
source flow/dfe_top/cells.tcl
set block [ord::get_db_block]
puts "nets renamed apart from instances: [rename_nets_apart]"
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
file mkdir $build/reports
read_extracted $build/5_3_routed.spef
write_timing_report $build/reports/5_4_before.rpt
puts "before: setup endpoints over [sta::endpoint_violation_count max], hold endpoints over [sta::endpoint_violation_count min]"

# CLOCK BALANCE ON THE EXTRACTED WIRES
# The balance stage evens the taps and the lane pins on global-route
# estimates, which read the trunks' double-width wires at single width. On
# run 11's extracted route the row taps came out 321 to 405 ps at FF and the
# south taps, almost all buffer delay, 471 to 483, while the lane pins were
# at 172 to 220. Bringing every tap up to the latest would have put the top's
# registers 95 ps after the lanes' own. So the goal is set by the lanes:
# every lane pin is brought up to the latest lane pin, and every tap to that
# pin plus the lane's insertion delay, at both corners, by adding delay
# buffers in the count that suits both corners best (delay_count), or by
# taking out the tap's own delay buffers where it is late.
lassign [clock_branches] tap_pins lanes
set insertion [lane_insertion]
lassign [clock_figures $tap_pins $lanes] taps pins
puts "[clock_summary {extracted clock} $taps $pins], lane insertion [corner_times $insertion]"

# The delay buffers that serve only the given clock buffer and the copies
# of it that repair made, nearest first. Split and trunk buffers on the way
# are passed over and kept.
proc delay_chain {inst} {
  set chain {}
  set base [string map {\\ {}} [$inst getName]]
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![string match "*$base" [string map {\\ {}} [[$iterm getInst] getName]]]} {
        incr others
      }
    }
    if {$driver eq "" || $others || ![string match BUF* [[$driver getMaster] getName]]} break
    set base [$driver getName]
    if {[regexp {^(register_clock_tap_delay|clock_trim|clock_final_trim|lane_clock_delay)_\d+$} $base]} {
      lappend chain $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Takes a delay buffer out: its loads move to its input net. Returns them.
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [lmap iterm $loads { $iterm getInst }]
}

set lane_goal [latest $pins]
set tap_goal [dict map {corner time} $lane_goal { expr {$time + [dict get $insertion $corner]} }]
set inserts {}
set removals {}
dict for {tap times} $taps {
  set count [delay_count [corner_leads $tap_goal $times]]
  set tap_inst [$block findInst register_clock_tap_$tap]
  if {$count > 0} {
    lappend inserts register_clock_tap_$tap $count
    puts [format "tap %-12s %s, %d delay buffers added" $tap [corner_times $times] $count]
  } elseif {$count < 0} {
    set removed 0.0
    set taken 0
    set below [get_pins [$tap_inst getName]/A]
    foreach delay [delay_chain $tap_inst] {
      if {$taken >= -$count} break
      set step [expr {[arrival $below FF] - [arrival [get_pins [$delay getName]/A] FF]}]

      # A step over 24 ps carries a long wire, which would then load the
      # buffer ahead of it
      if {$step > 24.0} break
      set removed [expr {$removed + $step}]
      lappend removals $delay
      incr taken
      set below [get_pins [$delay getName]/A]
    }
    puts [format "tap %-12s %s, %d delay buffers taken out (%.1f ps at FF)" $tap [corner_times $times] $taken $removed]
  }
}
dict for {lane times} $pins {
  regexp {g_lane\\?\[(\d+)\\?\]} $lane -> index
  set count [delay_count [corner_leads $lane_goal $times]]
  if {$count > 0} {
    lappend inserts lane_clock_leaf_$index $count
    puts [format "lane %d pin %s, %d delay buffers added" $index [corner_times $times] $count]
  }
}

# CLOCK EDITS
# The balance above is measured before the split below, whose buffers trade
# a slow wire for a buffer's delay, so each moves its branch by a few ps.
eco_start

# SLOW CLOCK WIRES
# Clock buffers whose input is over 95 ps at any corner on the extracted
# wires get a buffer at the elbow of that wire. The B0 constraints hold
# every pin to 100 ps, and the B0 ECO may not touch the clock tree, so the
# tree must meet that figure from A0 on. The check lowers the design's
# limit, so the specification's A0 figure is set again after it.
set splits [split_slow_clock_wires 95 $build/reports/5_4_clock_slew.rpt clock_split]
puts "slow clock wires split: $splits"

# SLOW CLOCK LEAVES
# Sign-off holds register clock pins to 60 ps at TT, a corner that the flow
# does not load. Run 16's pins read 0.89 times their SS figure at TT, so
# 50 ps at SS leaves about 15 ps. On run 17's two slow leaves the far
# registers sat 45 to 60 um from their driver, so 30 um is the reach.
set leaf_drivers [split_slow_leaves 50 30 $build/reports/5_4_leaf_slew.rpt clock_leaf_split]
set_max_transition 150 [current_design]
puts "slow clock leaves split: [llength $leaf_drivers]"

set reconnected $leaf_drivers
foreach delay $removals {
  lappend reconnected {*}[remove_delay $delay]
}
set trims [add_clock_inserts $inserts clock_final_trim]
puts "clock balance on extracted wires: $trims delay buffers added, [llength $removals] taken out"

# REPAIR
# The last misses. Transition is repaired to 97.5 ps and hold to 8 ps past
# the A0 uncertainty, so that the B0 limits of 100 ps and 10 ps leave that
# ECO little to do within its 4% of the cells. Repair times every net on
# placement estimates. On the extracted wires, with the changed nets left
# unestimated, it read -163.8 ps of setup after the clock edits and the
# transition repair, on a route that stood at +28.3 ps before them, and
# placement estimates ahead of the SPEF stop it with EST-0104. The final
# stage times the result on extracted wires again.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design -slew_margin 35 -cap_margin 10

# Buffer removal merges nets under the incremental global route, which
# stopped it at once with GRT-0703 on this routed top
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp -skip_buffer_removal

unset_dont_use $delay_cells
repair_timing -hold -hold_margin 8
set_dont_use $delay_cells

# The hold cells drive weakly, and run 12 left them at up to 148 ps
repair_design -slew_margin 35 -cap_margin 10

eco_legalize
set touched [lsort -unique [concat [eco_touched] $reconnected]]
puts "cells added, resized or moved: [llength $touched]"

# INCREMENTAL ROUTE
# One route takes both the clock edits and the repair, since each ECO route
# of the top sweeps the whole die in its first pass (about 30 minutes).
set violations [eco_reroute $touched $build/reports/5_4_]
write_db $build/5_4_fix.odb
if {$violations > 0} {
  error "$violations routing violations left"
}

# The balanced clock, extracted once the database is written
rename_nets_apart
define_process_corner -ext_model_index 0 X
extract_and_read $build/5_4_fix.spef
lassign [clock_figures $tap_pins $lanes] taps pins
puts [clock_summary {balanced clock} $taps $pins]
