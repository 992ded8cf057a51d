source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/3_place.odb
read_sdc flow/dfe_lane/dfe_lane_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list [centre $inst x] [centre $inst y] $inst]
  }
}
set flop_count [llength $flops]
puts "Scan flops: $flop_count in $chain_count chains"

# ORDER BY LOCATION
# Each chain takes an upright strip of the core with an equal share of the flops. It runs
# north along the west half of its strip and back south along the east half, so both of
# its ends lie near the south edge, on the way to the scan pins at the south-west corner.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend chains [lmap item [concat $north $south] { lindex $item 2 }]
}

# SYNCHRONIZERS
# A synchronizer's first stage may feed nothing but its second stage, so in a chain it is
# always followed by that stage. The second stage moves behind it, whichever chain it was in.
set first_stages {}
foreach item $flops {
  set inst [lindex $item 2]
  if {[regexp {^(.*)/stage1\$} [$inst getName] -> prefix]} {
    lappend first_stages [list $inst $prefix]
  }
}
foreach pair $first_stages {
  lassign $pair first_stage prefix
  set second_stage ""
  foreach item $flops {
    if {[string match "$prefix/data_out\$*" [[lindex $item 2] getName]]} {
      set second_stage [lindex $item 2]
    }
  }
  if {$second_stage eq ""} {
    error "no second stage found for [$first_stage getName]"
  }
  set chains [lmap chain $chains { lsearch -all -inline -exact -not $chain $second_stage }]
  set chains [lmap chain $chains {
    set position [lsearch -exact $chain $first_stage]
    expr {$position < 0 ? $chain : [linsert $chain [expr {$position + 1}] $second_stage]}
  }]
}
puts "Synchronizer first stages: [llength $first_stages]"

# STITCHING
# The scan outputs are driven by buffers on one tie cell from synthesis. Each buffer now
# takes its chain's last flop, and the tie cell goes once nothing else is on it.
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by one buffer"
  }
  set port_buffer [lindex $drivers 0]
  set old_input [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $net
  foreach iterm [$old_input getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  puts [format "Chain %d: %d flops, from %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Shift paths leave the flop from QN, so every flop inverts the data it passes on. Names
# are written as in the netlist, without the database's escapes before brackets.
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set names [lmap flop $members { format {"%s"} [string map {\\\[ \[ \\\] \]} [$flop getName]] }]
  set length [llength $members]
  lappend records [format {    {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "inversions": %d,
     "flops": [%s]}} $chain $chain $length $length [join $names {, }]]
}
set file [open $build/scan_chains.json w]
puts $file [format {{
  "design": "dfe_lane",
  "clock": "core_clk",
  "scan_enable": "scan_en",
  "flop_output": "QN",
  "chains": [
%s
  ]
}} [join $records ",\n"]]
close $file

# SCAN PORT BUFFERS AND REPAIR
# The flow times scan_en and the shift paths as ordinary nets, so that they get their
# buffer trees here and hold repair after the clock tree. Signoff holds scan_en by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_in_port_buffer_$chain
}

# Left alone, repair_design strings scan_en's thousand loads along one chain of about 20
# large buffers. A buffer for each 30 um square of the core takes the loads in it first.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [[$port_buffer findITerm Y] getNet]
set groups [dict create]
foreach iterm [$enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set column [expr {int([centre $inst x] / (30.0 * $dbu))}]
  set row [expr {int([centre $inst y] / (30.0 * $dbu))}]
  dict lappend groups "$column $row" $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {square loads} $groups {
  lassign $square column row
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { centre [$load getInst] x }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { centre [$load getInst] y }]] / [llength $loads]}]
  set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${column}_$row]
  set local_net [odb::dbNet_create $block scan_en_${column}_$row]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $local_net
  foreach load $loads {
    $load disconnect
    $load connect $local_net
  }
}
puts "Scan enable: [dict size $groups] local buffers"

estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_2_stitch.odb

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
report_wns
report_tns
