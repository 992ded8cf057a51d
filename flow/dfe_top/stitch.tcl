source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/3_3_detail_place.odb
source flow/dfe_top/cells.tcl
read_sdc flow/dfe_top/dfe_top_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

# Clock of a flop, through any clock gates between it and the port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} { return [$port getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      error "cannot trace the clock of [$inst getName]"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# SCAN FLOPS BY CLOCK
set register_port_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set item [list [centre $inst x] [centre $inst y] $inst]
  switch [clock_port $inst] {
    reg_clk { lappend register_port_flops $item }
    core_clk { lappend core_flops $item }
    default { error "[$inst getName] is on neither clock" }
  }
}
puts "Scan flops: [llength $register_port_flops] on reg_clk, [llength $core_flops] on core_clk"

# ORDER BY LOCATION
# Chains 0 to 2 share the core_clk flops. These lie in the south strip and in
# the west and east strips, so each chain takes a slice of the strips' length:
# down the west strip, along the south strip, then up the east strip. Chain 3
# holds the reg_clk flops, all in the south strip, in order along it.
set south_top [expr {35 * $dbu}]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set ordered {}
foreach item $core_flops {
  lassign $item x y inst
  if {$y < $south_top} {
    set key [expr {1000000 + $x}]
  } elseif {$x < $middle} {
    set key [expr {1000000 - $y}]
  } else {
    set key [expr {3000000 + $y}]
  }
  lappend ordered [list $key $inst]
}
set ordered [lsort -integer -index 0 $ordered]
set count [llength $ordered]
set chains {}
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * $count / 3}]
  set last [expr {($chain + 1) * $count / 3 - 1}]
  lappend chains [lmap item [lrange $ordered $first $last] { lindex $item 1 }]
}
lappend chains [lmap item [lsort -integer -index 0 $register_port_flops] { lindex $item 2 }]

# SYNCHRONIZERS
# A synchronizer's first stage may feed nothing but its second stage, so in a
# chain it is always followed by that stage, in the same clock's chain.
set all_flops [concat {*}$chains]
set first_stages 0
foreach first_stage $all_flops {
  if {![regexp {^(.*)/stage1\$} [string map {\\ {}} [$first_stage getName]] -> prefix]} continue
  set second_stage ""
  foreach inst $all_flops {
    if {[string first "$prefix/data_out\$" [string map {\\ {}} [$inst getName]]] == 0} {
      set second_stage $inst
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
  incr first_stages
}
puts "Synchronizer first stages: $first_stages"

# STITCHING
# scan_in[3:0] are read by nothing in the RTL, and scan_out[3:0] are driven by
# port buffers on a tie cell. Each chain starts behind an input buffer of its
# own and ends on its output port buffer, and the tie cells go once nothing
# else is on them.
set ties {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lindex $chains $chain]
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
  }
  if {[llength [$port_net getITerms]]} {
    error "scan_in\[$chain\] still has loads"
  }
  set port_buffer [odb::dbInst_create $block $buffer_master scan_in_port_buffer_$chain]
  set net [odb::dbNet_create $block scan_in_$chain]
  set first [lindex $members 0]
  $port_buffer setLocation [centre $first x] [centre $first y]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $port_net
  [$port_buffer findITerm Y] connect $net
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
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set used 0
  foreach iterm [$tie getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $tie }
}

# CHAIN FILE
# Shift paths leave the flop from QN, so every flop inverts the data it passes
# on. Names are written as in the netlist, without the database's escapes.
set records {}
for {set chain 0} {$chain < 4} {incr chain} {
  set members [lindex $chains $chain]
  set names [lmap flop $members { format {"%s"} [string map {\\\[ \[ \\\] \]} [$flop getName]] }]
  set length [llength $members]
  set clock [expr {$chain == 3 ? "reg_clk" : "core_clk"}]
  lappend records [format {    {"scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "%s", "length": %d, "inversions": %d,
     "flops": [%s]}} $chain $chain $clock $length $length [join $names {, }]]
}
set file [open $build/scan_chains.json w]
puts $file [format {{
  "design": "dfe_top",
  "clock": "core_clk",
  "scan_enable": "scan_en",
  "flop_output": "QN",
  "chains": [
%s
  ]
}} [join $records ",\n"]]
close $file

# REPAIR
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

detailed_placement
check_placement -verbose
global_connect
write_db $build/3_5_stitch.odb

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
report_wns
report_tns
