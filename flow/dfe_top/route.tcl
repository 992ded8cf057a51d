source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/5_1_grt.odb

# M6 BARS CLEAR OF THE LANES' PINS
# The grid's M6 bars under the lane rows' M8 straps start 200 nm from a
# lane's west or east edge, where the lane's M6 pins lie at the edge. The
# first detailed route of run 11 stalled there: after ten passes 219 of its
# 231 violations were on M6 within 1 um of a lane edge, shorts and spacing
# between the lanes' pins, their wires and the bars. So each bar's end at a
# lane edge is cut back to 1.5 um from it before routing, with the vias and
# M7 landing pieces that stood on the part cut away. The global route's
# guides stay valid, since this only frees M6.
proc trim_bars_at_lanes {margin} {
  set block [ord::get_db_block]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dfe_lane"} { lappend lanes [$inst getBBox] }
  }
  set trimmed 0
  set removed 0
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      set cuts {}
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set new_x0 $x0
        set new_x1 $x1
        foreach lane $lanes {
          if {$y1 <= [$lane yMin] || $y0 >= [$lane yMax]} continue
          if {$x0 >= [$lane xMax] && $x0 < [$lane xMax] + $margin} { set new_x0 [expr {[$lane xMax] + $margin}] }
          if {$x1 <= [$lane xMin] && $x1 > [$lane xMin] - $margin} { set new_x1 [expr {[$lane xMin] - $margin}] }
        }
        if {$new_x0 == $x0 && $new_x1 == $x1} continue
        lappend cuts [list $box $x0 $y0 $x1 $y1 $new_x0 $new_x1]
      }
      foreach cut $cuts {
        lassign $cut box x0 y0 x1 y1 new_x0 new_x1
        set layer [$box getTechLayer]
        odb::dbSBox_destroy $box
        if {$new_x1 - $new_x0 >= 1000} {
          odb::dbSBox_create $wire $layer $new_x0 $y0 $new_x1 $y1 STRIPE
        }
        incr trimmed
        # Vias and landing pieces whose centre lay on the part cut away
        set gone {}
        foreach other [$wire getWires] {
          set cx [expr {([$other xMin] + [$other xMax]) / 2}]
          set cy [expr {([$other yMin] + [$other yMax]) / 2}]
          if {$cy < $y0 || $cy > $y1} continue
          if {($cx >= $x0 && $cx < $new_x0) || ($cx > $new_x1 && $cx <= $x1) || $new_x1 - $new_x0 < 1000 && $cx >= $x0 && $cx <= $x1} {
            if {[$other isVia]} {
              set via [expr {[$other getTechVia] ne "NULL" ? [$other getTechVia] : [$other getBlockVia]}]
              if {[[$via getBottomLayer] getName] in {M5 M6 M7}} { lappend gone $other }
            } elseif {[[$other getTechLayer] getName] eq "M7" && [$other xMax] - [$other xMin] < 1000} {
              lappend gone $other
            }
          }
        }
        foreach other $gone {
          odb::dbSBox_destroy $other
          incr removed
        }
      }
    }
  }
  puts "M6 bars cut back at lane edges: $trimmed, vias and landing pieces removed: $removed"
}
trim_bars_at_lanes 1500

# FILL
# The lanes' placement blockages go before fill. Fill goes in ahead of detailed
# routing, so that the router sees it, with each Vt's own filler cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports
detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $build/reports/5_2_antennas.rpt
set violations [drt::detailed_route_num_drvs]
puts "Routing violations: $violations"
write_db $build/5_2_route.odb
if {$violations > 0} {
  error "$violations routing violations left"
}
