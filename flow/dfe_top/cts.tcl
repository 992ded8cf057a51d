source flow/dfe_top/open_corners.tcl
source flow/dfe_lane/report.tcl
set build $::env(BUILD)
open_design $build/3_5_stitch.odb
source flow/dfe_top/cells.tcl
read_sdc flow/dfe_top/dfe_top_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# scan_en stays free in the flow, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

source flow/dfe_top/clock.tcl
source flow/dfe_top/lanes.tcl

# FLOORPLAN
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dfe_lane"} {
    lappend lanes $inst
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
    set lane_by_index($index) $inst
  }
}
set centre_x [expr {([[$lane_by_index(0) getBBox] xMax] + [[$lane_by_index(1) getBBox] xMin]) / 2}]
set south_top [[$lane_by_index(0) getBBox] yMin]
set row_y {}
for {set row 0} {$row < 4} {incr row} {
  set box [[$lane_by_index([expr {2 * $row + 1}]) findITerm core_clk] getBBox]
  lappend row_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set low_y [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]
set high_y [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]
set middle_y [expr {($low_y + $high_y) / 2}]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_y [expr {[$port_box yMax] + 2 * $dbu}]

# SINKS BY TAP
# The plan's trunk runs up the central channel with a tap per row, so the
# register tree is built the same way: a tap for each row's west strip and
# east strip, two for the ungated registers of the south strip and one for
# the south strip's clock gates. The lanes leave the net here and get a trunk
# of their own below. The tree builder, given the whole net, spread the
# strips' registers over 115 ps at FF, and put the lanes and the clock gates
# on one macro tree, so that the gated registers missed hold by 200 ps.
foreach lane $lanes {
  [$lane findITerm core_clk] disconnect
}

# The south strip's registers sit west of the centre, so its two taps split
# them at their median. With the centre as the split, one tap took all 318
# and its tree had a 160 um leaf net, which read 117.5 ps at SS (run 22).
set south_xs {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  if {$y < $south_top && ![string match ICG* [[$inst getMaster] getName]]} { lappend south_xs $x }
}
set south_split [lindex [lsort -real $south_xs] [expr {[llength $south_xs] / 2}]]

set taps {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  set gate [string match ICG* [[$inst getMaster] getName]]
  if {$y < $south_top} {
    set tap [expr {$gate ? "south_gated" : ($x < $south_split ? "south_west" : "south_east")}]
  } else {
    set row 0
    for {set candidate 1} {$candidate < 4} {incr candidate} {
      if {$y >= [[$lane_by_index([expr {2 * $candidate}]) getBBox] yMin]} { set row $candidate }
    }
    set tap [expr {$x < $centre_x ? "west_$row" : "east_$row"}]
  }
  dict lappend taps $tap $iterm
}

# The registers behind each clock gate count for its tap
set tap_clock_pins [dict create]
set gated_nets {}
dict for {tap iterms} $taps {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend gated_nets [$gated getName]
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} { dict lappend tap_clock_pins $tap "[[$load getInst] getName]/[[$load getMTerm] getName]" }
      }
    } else {
      dict lappend tap_clock_pins $tap "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
dict for {tap pins} $tap_clock_pins {
  puts [format "tap %-12s %4d registers" $tap [llength $pins]]
}

# REGISTER TRUNK
# The middle buffer drives both halves of the trunk through a feed each. On
# run 08's routed layout, the halves' own buffers took 173 to 175 ps of
# transition at SS from the middle buffer alone, over the 150 ps limit.
set root_net [clock_net register_clock_root]
clock_buffer register_clock_root $trunk_master [$port_box xMin] $root_y $clock_net $root_net
set south_net [clock_net register_clock_south]
clock_buffer register_clock_south $trunk_master [$port_box xMin] [expr {$root_y + 2 * $dbu}] $root_net $south_net
set trunk_net [clock_net register_clock_trunk]
clock_buffer register_clock_trunk $trunk_master $centre_x [expr {($root_y + $middle_y) / 2}] $root_net $trunk_net
set middle_net [clock_net register_clock_middle]
clock_buffer register_clock_middle $trunk_master $centre_x $middle_y $trunk_net $middle_net
foreach half {low high} y [list $low_y $high_y] rows {{0 1} {2 3}} {
  set feed_net [clock_net register_clock_${half}_feed]
  clock_buffer register_clock_${half}_feed $trunk_master $centre_x [expr {($middle_y + $y) / 2}] $middle_net $feed_net
  set half_net [clock_net register_clock_$half]
  clock_buffer register_clock_$half $trunk_master $centre_x $y $feed_net $half_net
  foreach row $rows {
    set row_net [clock_net register_clock_row_$row]
    clock_buffer register_clock_row_$row $trunk_master $centre_x [lindex $row_y $row] $half_net $row_net
    set driver($row) $row_net
  }
}

# TAPS
# Each tap sits at the middle of its registers and drives them through the
# tree builder's own clusters.
set tap_nets {}
dict for {tap iterms} $taps {
  set xs [lmap iterm $iterms { lindex [centre [$iterm getInst]] 0 }]
  set ys [lmap iterm $iterms { lindex [centre [$iterm getInst]] 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set input [expr {[string match south_* $tap] ? $south_net : $driver([lindex [split $tap _] 1])}]
  set net [clock_net register_clock_tap_$tap]
  clock_buffer register_clock_tap_$tap $trunk_master $x $y $input $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
}

# LANE TRUNK
# The lane clock leaves the port ahead of the register trunk and takes the
# same way up the central channel, split in two at the middle of the engine
# and again between rows 0 and 1 and between rows 2 and 3. Each row's tap
# drives the east lane's clock pin through one leaf beside it and the west
# lane's pin, along the row's channel, through another.
set lane_root_net [clock_net lane_clock_root]
clock_buffer lane_clock_root $trunk_master [$port_box xMax] $root_y $clock_net $lane_root_net
set lane_trunk_net [clock_net lane_clock_trunk]
clock_buffer lane_clock_trunk $trunk_master $centre_x [expr {($root_y + $middle_y) / 2}] $lane_root_net $lane_trunk_net
set lane_middle_net [clock_net lane_clock_middle]
clock_buffer lane_clock_middle $trunk_master $centre_x $middle_y $lane_trunk_net $lane_middle_net
foreach half {low high} y [list $low_y $high_y] rows {{0 1} {2 3}} {
  set feed_net [clock_net lane_clock_${half}_feed]
  clock_buffer lane_clock_${half}_feed $trunk_master $centre_x [expr {($middle_y + $y) / 2}] $lane_middle_net $feed_net
  set half_net [clock_net lane_clock_$half]
  clock_buffer lane_clock_$half $trunk_master $centre_x $y $feed_net $half_net
  foreach row $rows {
    set tap_net [clock_net lane_clock_row_$row]
    clock_buffer lane_clock_row_$row $trunk_master $centre_x [lindex $row_y $row] $half_net $tap_net
    foreach side {west east} index [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      set lane $lane_by_index($index)
      set box [[$lane findITerm core_clk] getBBox]
      set leaf_x [expr {$side eq "east" ? $centre_x : [$box xMin] - 4 * $dbu}]
      set leaf_net [clock_net lane_clock_$index]
      clock_buffer lane_clock_leaf_$index $leaf_master $leaf_x [$box yMin] $tap_net $leaf_net
      [$lane findITerm core_clk] connect $leaf_net
    }
  }
}

# LEAF TREES
# The platform estimates clock wires at 51 mohm/um, and M5 has 19. Every net
# below a tap is named, the gated ones too, since the tree builder builds
# only the nets that it is given.
set_wire_rc -clock -layer M5
set reg_clock_nets [list reg_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {[$gated getName] ni $gated_nets} { lappend reg_clock_nets [$gated getName] }
  }
}
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets $reg_clock_nets] " "] \
  -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder's wire repair can copy a tap buffer onto a new branch of
# the trunk, which would then bypass the tap's delay buffers. Each copy takes
# its input from its tap's input.
foreach inst [$block getInsts] {
  if {[regexp {^clone_\d+_(register_clock_tap_.*)$} [$inst getName] -> original]} {
    set input [[[$block findInst $original] findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $input
    puts "tap copy [$inst getName] joined to $original"
  }
}

# TAP BALANCE
# The south taps are a trunk's length nearer the root than the rows' taps.
# Taps whose registers see the clock earlier than the latest tap's get delay
# buffers ahead of them, in the count that suits both corners best
# (delay_count), until no tap would take another. The goal stays fixed at
# the latest tap's first figures, since a tap pushed a few ps past the latest
# would otherwise start another round for all the others.
source flow/dfe_top/clock_balance.tcl
set delays 0
set goal ""
for {set round 1} {1} {incr round} {
  report_worst_slack -max > /dev/null
  set means [dict map {tap pins} $tap_clock_pins { dict create SS [mean_arrival $pins SS] FF [mean_arrival $pins FF] }]
  if {$goal eq ""} {
    set goal [latest $means]
  }
  puts [format "tap balance %d: %s" $round [join [lmap {tap mean} $means { format "%s %s" $tap [corner_times $mean] }] ", "]]
  set counts [dict map {tap mean} $means { delay_count [corner_leads $goal $mean] }]
  set early [dict filter $counts script {tap count} { expr {$count > 0} }]
  if {![dict size $early]} break
  if {$round > 6} { error "taps still apart after 6 rounds" }
  dict for {tap count} $early {
    for {set index 0} {$index < $count} {incr index} {
      incr delays
      insert_delay [$block findInst register_clock_tap_$tap] register_clock_tap_delay_$delays
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "tap balance: $delays delay buffers"

# LANE BALANCE
# The west lanes' pins are a row's channel farther from their tap than the
# east lanes', so the east lanes' leaves get delay buffers ahead of them in
# the same way.
proc lane_pins {} {
  set pins [dict create]
  foreach lane $::lanes {
    set pin [get_pins "[$lane getName]/core_clk"]
    dict set pins [$lane getName] [dict create SS [arrival $pin SS] FF [arrival $pin FF]]
  }
  return $pins
}

set delays 0
set goal ""
for {set round 1} {1} {incr round} {
  report_worst_slack -max > /dev/null
  set pins [lane_pins]
  if {$goal eq ""} {
    set goal [latest $pins]
  }
  puts [format "lane balance %d: %s" $round [join [lmap {lane times} $pins { format "%s %s" $lane [corner_times $times] }] ", "]]
  set counts [dict map {lane times} $pins { delay_count [corner_leads $goal $times] }]
  set early [dict filter $counts script {lane count} { expr {$count > 0} }]
  if {![dict size $early]} break
  if {$round > 6} { error "lane clock pins still apart after 6 rounds" }
  dict for {lane count} $early {
    regexp {g_lane\\?\[(\d+)\\?\]} $lane -> index
    for {set step 0} {$step < $count} {incr step} {
      incr delays
      insert_delay [$block findInst lane_clock_leaf_$index] lane_clock_delay_$delays
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "lane balance: $delays delay buffers"

# LANE CLOCK LEAD
# The lead is the mean arrival at the top's core_clk registers less the
# arrival at a lane's clock pin. It must equal the lane's own insertion delay
# to its registers, which each corner's view gives as the clock tree path of
# its clock pin, so that lane and top registers meet near one arrival.
# Buffers go ahead of the register trunk, one at a time, while delay_count
# asks for more.
set all_register_pins [concat {*}[dict values $tap_clock_pins]]
proc lane_leads {corner} {
  set top [mean_arrival $::all_register_pins $corner]
  set leads {}
  foreach lane $::lanes {
    set own [arrival [get_pins "[$lane getName]/core_clk"] $corner]
    lappend leads [$lane getName] $own $top [expr {$top - $own}]
  }
  return $leads
}

set insertion [lane_insertion]
puts "lane insertion: [corner_times $insertion]"

set driver_net $clock_net
for {set stage 0} {1} {incr stage} {
  report_worst_slack -max > /dev/null
  set lead [dict create]
  foreach corner {SS FF} {
    set leads [lmap {lane own top lane_lead} [lane_leads $corner] { set lane_lead }]
    dict set lead $corner [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
  }
  puts "register trunk delay $stage: mean lead [corner_times $lead]"
  if {[delay_count [corner_leads $insertion $lead]] <= 0} break
  if {$stage >= 12} { error "lead [corner_times $lead] after twelve delay buffers" }
  set delay_net [clock_net register_clock_delay_$stage]
  set delay [clock_buffer register_clock_delay_$stage $trunk_master [$port_box xMin] $root_y $driver_net $delay_net]
  set root [$block findInst register_clock_root]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $delay_net
  set driver_net $delay_net
  detailed_placement
  estimate_parasitics -placement
}

proc report_lane_lead {file} {
  report_worst_slack -max > /dev/null
  puts $file [format "%-18s %6s %9s %9s %9s" lane corner pin_ps top_ps lead_ps]
  foreach corner {SS FF} {
    foreach {lane own top lead} [lane_leads $corner] {
      puts $file [format "%-18s %6s %9.1f %9.1f %9.1f" $lane $corner $own $top $lead]
    }
  }
}

file mkdir $build/reports
set lead_file [open $build/reports/4_cts_lane_lead.rpt w]
report_lane_lead $lead_file
close $lead_file
puts [exec cat $build/reports/4_cts_lane_lead.rpt]

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc flow/dfe_top/dfe_top_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR AT SS AND FF
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100

# Hold repair with the delay cells of cells.tcl
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2
set_dont_use $delay_cells

move_off_lanes
detailed_placement
check_placement -verbose
global_connect
write_db $build/4_cts.odb

# REPORTS
estimate_parasitics -placement
set lead_file [open $build/reports/4_cts_lane_lead.rpt a]
puts $lead_file "after repair"
report_lane_lead $lead_file
close $lead_file
write_timing_report $build/reports/4_cts_timing.rpt
