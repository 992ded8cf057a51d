# TIMING SUMMARY
# Hold buffers are the cells that repair_timing -hold names hold*, counted against every
# standard cell but taps and fill
proc write_timing_report {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }

  file mkdir [file dirname $report]
  set file [open $report w]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $file [format "wns %s %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $file [format "tns %s %.1f ps" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $file [format "hold %s %.1f ps" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  puts $file [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
  close $file

  report_clock_skew >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay min_max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  puts [exec grep -E "^(wns|tns|hold)" $report]
}

# SRAM CLOCK LEAD
# Per SRAM, the lead is the earliest arrival at a register that drives one of its inputs,
# less the SRAM's own clock arrival, both late arrivals at one corner
proc arrival {pin corner} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set time [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $time
}

proc report_lead {srams file} {
  report_worst_slack -max > /dev/null
  set worst(FF) 1e9
  set worst(SS) 1e9
  puts $file [format "%-22s %5s %6s %9s %9s %9s %9s" SRAM regs corner sram_ps first_ps mean_ps lead_ps]
  foreach sram $srams {
    set inputs [lmap pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
      expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin}
    }]
    set registers [get_cells -quiet [get_fanin -to $inputs -startpoints_only -only_cells -flat] -filter "ref_name =~ SDFH*"]
    foreach corner {FF SS} {
      set times [lmap register $registers { arrival [get_pins -of_objects $register -filter "name == CLK"] $corner }]
      set own [arrival [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"] $corner]
      set first [tcl::mathfunc::min {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set lead [expr {$first - $own}]
      set worst($corner) [expr {min($worst($corner), $lead)}]
      puts $file [format "%-22s %5d %6s %9.1f %9.1f %9.1f %9.1f" [$sram getName] [llength $registers] $corner $own $first $mean $lead]
    }
  }
  puts $file [format "lead ff %.1f ps" $worst(FF)]
  puts $file [format "lead ss %.1f ps" $worst(SS)]
  return $worst(FF)
}
