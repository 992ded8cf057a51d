# SETTINGS
# One corner per session, as signoff times them. SS judges setup and hold, FF
# judges hold. The B0 revision takes both B0 netlists and the B0 constraints.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a0"}]
set sides [dict get {SS {max min} FF {min}} $corner]
set suffix [dict get {a0 "" b0 _b0} $revision]
set lane_netlist [expr {[info exists ::env(LANE_NETLIST)] ? $::env(LANE_NETLIST) : "build/dfe_lane$suffix/6_final.v"}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : "build/dfe_lane$suffix/6_final.spef"}]
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/dfe_top$suffix/6_final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/dfe_top$suffix/6_final.spef"}]
set with_top_spef [expr {!([info exists ::env(NO_TOP_SPEF)] && $::env(NO_TOP_SPEF))}]
set sdc flow/dfe_top/dfe_top${suffix}_$mode.sdc
set references [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : ""}]

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

source flow/dfe_top/reference.tcl

# INPUTS
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {L SL R} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}

# The fakeram views are typical only, so every corner reads the same file
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x21 fakeram7_64x28} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}

set inputs [concat $libraries [list $lane_netlist $lane_spef $top_netlist $sdc]]
if {$references ne ""} {
  lappend inputs $references
}
if {$with_top_spef} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# LINK
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dfe_top

set unlinked {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a cell or module: [join [lrange $unlinked 0 4] {, }]"
}

set lanes {}
for {set lane 0} {[llength [get_cells -quiet "g_lane\[$lane\].u_lane"]]} {incr lane} {
  lappend lanes "g_lane\[$lane\].u_lane"
}
if {![llength $lanes]} {
  fail "no lane instance g_lane\[0\].u_lane in dfe_top"
}
set leaves [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
puts "linked dfe_top: [llength $lanes] lanes, $leaves cells"

# CONSTRAINTS
# The SDC comes before the parasitics, since a load set after them is timed wrongly
# until they are read again
# The helper would take the register nearest the mean arrival of every
# register here, lanes included, where the top's own session sees only its
# registers: run 19 then referred the ports to a lane register and read setup
# 10.5 ps worse on four port paths. The register of the top's session is
# written in instead.
if {$references ne ""} {
  if {[catch {referred_sdc $sdc $references [file rootname $references].sdc} sdc]} {
    fail $sdc
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The lane's own SDC derates its typical-only SRAMs by 10%. The top's SDC never saw
# them, so the flat session repeats it.
set typical_only [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PARASITICS
if {$with_top_spef} {
  read_spef $top_spef
}
foreach lane $lanes {
  read_spef -path $lane $lane_spef
}

# A driver with no load has no parasitics to annotate (unread inputs, clock tree dummy
# loads), so only loaded drivers count
proc loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set top_only 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "full" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![loads $name]} continue
  set in_lane [expr {[lsearch -exact $lanes [lindex [split $name /] 0]] >= 0}]
  if {$section eq "partial"} {
    incr partial
  } elseif {$with_top_spef || $in_lane} {
    lappend unannotated $name
  } else {
    incr top_only
  }
}
puts "parasitics: [llength $unannotated] unannotated loaded drivers, $partial partially annotated"
if {!$with_top_spef} {
  puts "note: no top SPEF, so $top_only drivers are timed without wires and $partial with part of theirs"
} elseif {$partial} {
  fail "$partial drivers partially annotated"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] unannotated drivers: [join [lrange $unannotated 0 4] {, }]"
}

# SLACK
# Every check is reported before the first miss fails the run
set boundary {}
foreach lane $lanes {
  set boundary [concat $boundary [get_pins "$lane/*"]]
}
set misses {}
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set endpoints [sta::endpoint_count]
  puts [format "%s %s %s %s: wns %.1f ps, tns %.1f ps, %d endpoints" $revision $mode $corner $check $worst $total $endpoints]
  if {!$endpoints || ![llength [find_timing_paths -path_delay $side -group_path_count 1]]} {
    fail "no timed $check path"
  }

  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1

  # ACROSS THE LANE PINS
  set crossing [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  if {![llength $crossing]} {
    fail "no timed $check path through a lane pin"
  }
  puts [format "%s paths through lane pins: worst %.1f ps" $check [sta::time_sta_ui [[lindex $crossing 0] slack]]]
  report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
  report_checks -through $boundary -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1

  if {$worst < 0} {
    lappend misses [format "%s slack %.1f ps at %s" $check $worst $corner]
  }
}

if {[llength $misses]} {
  fail "$revision $mode [join $misses {, }]"
}
puts "FLAT TIMING PASS: $revision $mode $corner [lmap side $sides { dict get {max setup min hold} $side }]"
