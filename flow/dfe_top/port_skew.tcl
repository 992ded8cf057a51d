# PORT REGISTER SKEW
# Sign-off holds every register on a port path to within 5% of the period
# of the mean clock arrival of all such registers of its clock, at every
# corner. A late register gets its clock driver one size up, once.

set clock_sizes {
  BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
  ICG {1 2 3 4 5}
}

# Registers reached from a data port through cells without a clock pin
proc port_register_names {} {
  set data_inputs [lmap port [all_inputs -no_clocks] { get_name $port }]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    if {[string match scan_* $port] || ($input && $port ni $data_inputs) || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set names [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach next [$inst getITerms] {
          if {($input ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return $names
}

# Clock pins of the port registers, by clock
proc port_register_pins {} {
  set names [port_register_names]
  set pins {}
  foreach clock [all_clocks] {
    set clock_pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      expr {[dict exists $names [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]}
    }]
    if {[llength $clock_pins] > 0} {
      dict set pins [get_name $clock] $clock_pins
    }
  }
  return $pins
}

# Registers later than the mean by more than the bound less the margin, at any corner
proc late_port_registers {pins margin} {
  sta::worst_slack -max
  set late {}
  dict for {clock clock_pins} $pins {
    set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
    foreach corner $::corners {
      set times [lmap pin $clock_pins { arrival $pin $corner }]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set over 0
      set worst 0.0
      foreach pin $clock_pins time $times {
        set offset [expr {$time - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin [get_full_name $pin]
        }
        if {abs($offset) > $bound} {
          incr over
        }
        if {$offset > $bound - $margin} {
          dict set late [get_full_name $pin] $pin
        }
      }
      puts [format "port skew %s %s: %d registers, mean %.1f ps, worst %+.1f ps at %s, %d over %.2f ps" \
        $clock $corner [llength $clock_pins] $mean $worst $worst_pin $over $bound]
    }
  }
  return [dict values $late]
}

proc upsize_clock_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    dict set drivers [get_full_name $cell] $cell
  }
  set resized 0
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|ICG)x([0-9]+f?)_ASAP7_75t_(S?L)$} $master -> family size vt]} {
      puts "port skew: clock driver $name ($master) left as it is"
      continue
    }
    set sizes [dict get $::clock_sizes $family]
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    if {$next eq ""} {
      puts "port skew: clock driver $name is $master, the largest"
      continue
    }
    replace_cell $cell ${family}x${next}_ASAP7_75t_$vt
    puts "port skew: clock driver $name from $master to ${family}x${next}_ASAP7_75t_$vt"
    incr resized
  }
  return $resized
}
