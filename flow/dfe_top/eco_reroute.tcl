# INCREMENTAL ROUTE
# The wires of every net on a touched cell are taken out and routed again
# from the incremental global route. The router can stop on
# a pin without an access point (DRT-1231) on a net that it rips up in a later
# iteration, after the cells around it changed: run 16's repair stage stopped
# so in its third iteration, on a descriptor register that the stage had not
# touched. The wires of that cell's nets are then taken out as well and the
# routing runs again, at most twice more.
proc eco_reroute {touched prefix} {
  set block [ord::get_db_block]
  eco_fill

  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  # Run 16's repair stage rerouted 4,341 nets incrementally and stopped at
  # 408 violations in the west and south strips, where its new buffers sit
  # between wires that the router would not move. Above 2,000 nets every
  # signal wire is taken out and routed again from the global route, as the
  # first detailed route was. Clock wires stay.
  if {[dict size $nets] > 2000} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets rerouted: [dict size $nets]"
  global_route -end_incremental -congestion_report_file ${prefix}congestion.rpt

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc ${prefix}route_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 2 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "$message on a pin of no known cell: $pin"
    }

    global_route -start_incremental
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    global_route -end_incremental
    puts "routing attempt $attempt stopped at $pin: $count more nets of its cell rerouted"
  }

  set violations [drt::detailed_route_num_drvs]

  # A violation left by the router: the nets that it names are taken out and
  # routed again, at most twice. Run 20's B0 first pass ended with one short
  # on M6 between a new net and lane 0's edge.
  for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
    set named {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} [exec cat ${prefix}route_drc.rpt]] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set named [$net getName] $net
      }
    }
    if {![dict size $named]} break
    puts "routing retry $retry: $violations violations, nets [join [dict keys $named] {, }] rerouted"
    global_route -start_incremental
    foreach net [dict values $named] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc ${prefix}route_drc.rpt -drc_report_iter_step 10 -verbose 1
    set violations [drt::detailed_route_num_drvs]
  }
  puts "Routing violations: $violations"
  check_antennas -report_file ${prefix}antennas.rpt
  return $violations
}
