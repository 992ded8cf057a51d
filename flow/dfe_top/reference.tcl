# Writes the SDC with its port delays referred to the registers that
# scripts/port_reference.tcl found in a session of one corner, as sign-off's
# own sessions refer them, and returns the new SDC's path. A session of two
# corners has the helper pick the register nearest the mean at both. The
# timer keeps one reference for both delays of a port, so a session that
# repairs setup reads the SS session's registers and reads the helper's
# choice again for hold.
proc referred_sdc {sdc references output} {
  # The B0 SDC sources the A0 one, which holds the helper calls
  set text [exec cat $sdc]
  if {[regexp {source (flow/dfe_top/dfe_top_\w+\.sdc)} $text -> a0_sdc]} {
    set text [string map [list "source $a0_sdc" [exec cat $a0_sdc]] $text]
  }
  set calls [regexp -all {\[at_mean_arrival \w+\]} $text]
  set reference [exec cat $references]
  dict for {clock pin} $reference {
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
  }
  if {$calls == 0 || [regexp {\[at_mean_arrival \w+\]} $text]} {
    error "$references does not name a register for every at_mean_arrival in $sdc"
  }
  set file [open $output w]
  puts $file $text
  close $file
  puts "port delays referred to [join [dict values $reference] {, }]"
  return $output
}

# Reads an SDC again in a repair session, with what the flow sets on top of
# it. A load that the SDC sets is timed wrongly until the parasitics are read
# again.
proc read_session_sdc {sdc spef} {
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_extracted $spef
}
