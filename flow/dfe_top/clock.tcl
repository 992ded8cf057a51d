proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {pins corner} {
  set times [lmap pin $pins { arrival [get_pins $pin] $corner }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A delay buffer ahead of a clock buffer, and ahead of the copies of it that
# repair may have made on the same input
proc insert_delay {inst name} {
  set input [[$inst findITerm A] getNet]
  set base [string map {\\ {}} [$inst getName]]
  set loads [lmap iterm [$input getITerms] {
    expr {[$iterm isInputSignal] && [string match "*$base" [string map {\\ {}} [[$iterm getInst] getName]]] ? $iterm : [continue]}
  }]
  lassign [centre $inst] x y
  set net [clock_net $name]
  clock_buffer $name $::trunk_master $x $y $input $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# The registers below a tap buffer, through the tree's buffers and clock gates
proc clock_sinks {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[string match {BUF*} $master] || [string match {HB*} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$load getName]/CLK"
      }
    }
  }
  return $pins
}
