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

# Writes the hold view's SDC with port setup read as the SS session reads
# it, reads it and returns its path. The timer keeps one reference register
# a port, so the hold view refers every port delay to the FF session's
# register and reads setup at SS against that register's clock. Run 26 read
# port setup there 60 ps better than the SS session did (+12.3 ps at the end
# of the trim, -47.5 ps at the start of the next stage), so hold repair spent
# setup that sign-off does not give. The max delays of each clock's ports
# move by what the two views read apart on one sample port a direction.
proc matched_hold_sdc {setup_sdc hold_sdc spef output} {
  set samples {core_clk input desc_valid[0] core_clk output res_valid[0] reg_clk input reg_we reg_clk output reg_ack}
  set slacks [dict create]
  foreach view {setup hold} sdc [list $setup_sdc $hold_sdc] {
    read_session_sdc $sdc $spef
    foreach {clock direction port} $samples {
      dict set slacks $view $port [port_setup_slack $direction $port]
    }
  }

  # Moved max delays
  set shift [dict create]
  foreach {clock direction port} $samples {
    set offset [expr {[dict get $slacks hold $port] - [dict get $slacks setup $port]}]
    dict set shift "$clock $direction" $offset
    puts [format "hold view: %s %s delays of %s moved by %+.1f ps (sample %s)" $direction max $clock $offset $port]
  }
  set variables {core_outside core_clk reg_outside reg_clk}
  set lines {}
  set moved 0
  foreach line [split [exec cat $hold_sdc] "\n"] {
    if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -max (\S+) (.+)$} $line -> direction variable value targets]
        && [dict exists $variables $variable]} {
      set offset [dict get $shift "[dict get $variables $variable] $direction"]
      set line "set_${direction}_delay {*}\$$variable -max \[expr {$value + $offset}\] $targets"
      incr moved
    }
    lappend lines $line
  }
  if {$moved == 0} {
    error "no max port delay of the hold view matched in $hold_sdc"
  }
  set file [open $output w]
  puts $file [join $lines "\n"]
  close $file

  # The samples must now read the SS session's setup
  read_session_sdc $output $spef
  foreach {clock direction port} $samples {
    set slack [port_setup_slack $direction $port]
    if {abs($slack - [dict get $slacks setup $port]) > 0.5} {
      error [format "hold view reads setup from %s at %.1f ps against the SS session's %.1f ps" $port $slack [dict get $slacks setup $port]]
    }
  }
  puts "hold view: $moved max port delays moved"
  return $output
}

# Worst setup slack through one port, in ps
proc port_setup_slack {direction port} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay max $option [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] != 1} {
    error "no setup path through $port"
  }
  return [get_property [lindex $paths 0] slack]
}
