source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/2_3_reserve.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS, M5 AND M6
# Rails, M5 and M6 exist only in the strips and channels, since the lanes block
# M1 to M6.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
pdngen

proc supply_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Generated via of one column or a square array, cached by its shape.
proc supply_via {lower cut upper rule size spacing rows columns} {
  set name "supply_${lower}_${upper}_${rows}x$columns"
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set tech [ord::get_db_tech]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer $lower]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $upper]
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  switch $lower {
    M6 { $params setXBottomEnclosure 11 ; $params setYTopEnclosure 11 }
    M7 { $params setXTopEnclosure 11 }
  }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$tech findViaGenerateRule $rule]
  $via setViaParams $params
  return $via
}

# M8 AND M9
# M8 runs east over the whole width, 1.6 um wide at 10.8 um per net. Across a
# lane row each strap is centered on a power pin of the lanes, VDD on every
# other pair and VSS on the pairs between, so it lies over that pin in both
# lanes of the row. In the strips and channels each strap is centered on an M6
# strap of the top. Straps of 1.6 um need 1 um of spacing.
set half 800
set lane_rows {}
set lane_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dfe_lane"} continue
  lappend lane_rows [lindex [$inst getOrigin] 1]
  if {[llength $lane_pins]} continue
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set centers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} { lappend centers [expr {([$box yMin] + [$box yMax]) / 2}] }
      }
    }
    dict set lane_pins [$term getName] [lsort -integer $centers]
  }
  set lane_height [$master getHeight]
}
set lane_rows [lsort -integer -unique $lane_rows]

set straps {}
foreach row $lane_rows {
  foreach {net parity} {VDD 0 VSS 1} {
    set index 0
    foreach center [dict get $lane_pins $net] {
      if {$index % 2 == $parity && $center - $half >= 0 && $center + $half <= $lane_height} {
        lappend straps [list [expr {$row + $center}] $net row]
      }
      incr index
    }
  }
}

proc in_lane_row {low high} {
  foreach row $::lane_rows {
    if {$high > $row && $low < $row + $::lane_height} { return 1 }
  }
  return 0
}
# An M6 strap near a channel's edge gets its M8 strap moved into the channel,
# as long as the two still overlap by 200 nm, enough for two rows of cuts.
foreach net {VDD VSS} {
  set centers {}
  foreach box [supply_boxes [$block findNet $net] M6] {
    lassign $box x0 y0 x1 y1
    if {[in_lane_row $y0 $y1]} continue
    set below [$core yMin]
    set above [$core yMax]
    foreach row $lane_rows {
      if {$row + $lane_height <= $y0} { set below [expr {max($below, $row + $lane_height)}] }
      if {$row >= $y1} { set above [expr {min($above, $row)}] }
    }
    if {$above - $below < 2 * $half} continue
    set center [expr {min(max(($y0 + $y1) / 2, $below + $half), $above - $half)}]
    if {min($y1, $center + $half) - max($y0, $center - $half) >= 200} { lappend centers $center }
  }
  foreach center [lsort -integer -unique $centers] {
    lappend straps [list $center $net channel]
  }
}

# Where the two patterns meet, a lane row's strap closer than that to a
# channel's is dropped. The channel's straps go first, since a channel that
# lost its strap of one net was fed only along M6 from the strips (run 08:
# 28.5% drop on VDD between rows 1 and 2).
set kept {}
foreach kind {channel row} {
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap center net strap_kind
    if {$strap_kind ne $kind} continue
    if {$center - $half < [$core yMin] || $center + $half > [$core yMax]} continue
    set clear 1
    foreach other $kept {
      if {abs($center - [lindex $other 0]) < 2 * $half + 1000} { set clear 0 }
    }
    if {$clear} { lappend kept $strap }
  }
}
set kept [lsort -integer -index 0 $kept]

set m8 [$tech findLayer M8]
foreach net {VDD VSS} { set wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED] }
foreach strap $kept {
  lassign $strap center net
  odb::dbSBox_create $wire($net) $m8 [$core xMin] [expr {$center - $half}] [$core xMax] [expr {$center + $half}] STRIPE
}
puts "M8 straps: [llength $kept]"

# M9 STRAPS
# M9 runs north over the whole height at the same width and pitch per net.
# Every M9 strap is also a pin of its supply, where the chip's bumps land.
set m9 [$tech findLayer M9]
foreach {net type} {VDD POWER VSS GROUND} {
  set supply_pin($net) [odb::dbBTerm_create [$block findNet $net] $net]
  $supply_pin($net) setIoType INOUT
  $supply_pin($net) setSigType $type
  [$block findNet $net] setSpecial
}
set m9_straps 0
for {set x [expr {[$core xMin] + 2000}]} {$x + 5400 + 2 * $half <= [$core xMax]} {incr x 10800} {
  foreach {net offset} {VDD 0 VSS 5400} {
    set x0 [expr {$x + $offset}]
    set x1 [expr {$x0 + 2 * $half}]
    odb::dbSBox_create $wire($net) $m9 $x0 [$core yMin] $x1 [$core yMax] STRIPE
    set pin [odb::dbBPin_create $supply_pin($net)]
    odb::dbBox_create $pin $m9 $x0 [$core yMin] $x1 [$core yMax]
    $pin setPlacementStatus FIRM
    incr m9_straps
  }
}
puts "M9 straps: $m9_straps"

# M8 TO M9
# Cuts at a 114 nm pitch, so the stream keeps its spacing.
set m8_m9 0
foreach net {VDD VSS} {
  set lower [supply_boxes [$block findNet $net] M8]
  foreach upper [supply_boxes [$block findNet $net] M9] {
    lassign $upper ux0 uy0 ux1 uy1
    foreach box $lower {
      lassign $box lx0 ly0 lx1 ly1
      set x0 [expr {max($lx0, $ux0)}]
      set x1 [expr {min($lx1, $ux1)}]
      set y0 [expr {max($ly0, $uy0)}]
      set y1 [expr {min($ly1, $uy1)}]
      if {$x1 - $x0 < 1000 || $y1 - $y0 < 1000} continue
      set columns [expr {($x1 - $x0 - 40 + 74) / 114}]
      set rows [expr {($y1 - $y0 - 80 + 74) / 114}]
      set via [supply_via M8 V8 M9 M9_M8 40 74 $rows $columns]
      odb::dbSBox_create $wire($net) $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr m8_m9
    }
  }
}
puts "M8 to M9 via arrays: $m8_m9"

# M6 UNDER THE LANE ROWS' STRAPS
# Across a lane row the M8 straps follow the lanes' pins and seldom lie over an
# M6 strap of the top, so the strips and the vertical channel beside the row
# had almost no landing (run 08: 165 on VDD along the whole west strip). Each
# such strap gets an M6 bar of its net across every gap between lanes and core
# edges in its row, joined to the M5 straps that it crosses, so the landings
# below find it. A bar is shifted within its M8 strap, or left out, where it
# would come near an M6 shape of the other net.
set m5_m6_via ""
foreach grid_wire [[$block findNet VDD] getSWires] {
  foreach box [$grid_wire getWires] {
    if {![$box isVia] || $m5_m6_via ne ""} continue
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
      set m5_m6_via $via
    }
  }
}
if {$m5_m6_via eq ""} { error "no M5 to M6 via in the grid" }

set m6 [$tech findLayer M6]
set bar_half 272
set clearance 200
set bars 0
set bar_vias 0
foreach strap $kept {
  lassign $strap center net kind
  if {$kind ne "row"} continue
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set blockers [supply_boxes [$block findNet $other] M6]
  set edges [list [$core xMin]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dfe_lane"} continue
    set box [$inst getBBox]
    if {$center > [$box yMin] && $center < [$box yMax]} { lappend edges [$box xMin] [$box xMax] }
  }
  lappend edges [$core xMax]
  set edges [lsort -integer $edges]
  foreach {gap_x0 gap_x1} $edges {
    set x0 [expr {$gap_x0 + $clearance}]
    set x1 [expr {$gap_x1 - $clearance}]
    if {$x1 - $x0 < 2000} continue
    set placed ""
    foreach shift {0 -264 264 -528 528} {
      set y0 [expr {$center + $shift - $bar_half}]
      set y1 [expr {$center + $shift + $bar_half}]
      set clear 1
      foreach blocker $blockers {
        lassign $blocker bx0 by0 bx1 by1
        if {$bx1 > $x0 - $clearance && $bx0 < $x1 + $clearance && $by1 > $y0 - $clearance && $by0 < $y1 + $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed [list $y0 $y1]
        break
      }
    }
    if {$placed eq ""} continue
    lassign $placed y0 y1
    odb::dbSBox_create $wire($net) $m6 $x0 $y0 $x1 $y1 STRIPE
    incr bars
    foreach strap5 [supply_boxes [$block findNet $net] M5] {
      lassign $strap5 sx0 sy0 sx1 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
        odb::dbSBox_create $wire($net) $m5_m6_via [expr {($sx0 + $sx1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr bar_vias
      }
    }
  }
}
puts "M6 bars under lane rows' straps: $bars, joined to M5 by $bar_vias vias"

# M7 LANDINGS
# M6 and M8 both run east, so M7 joins them only as a landing: a stack V6, M7,
# V7 wherever an M6 shape (a strap of the top or a power pin of a lane) lies
# under an M8 strap of its net, on every 30th M7 track. Index 1 modulo 30 is
# never one of the reserved tracks (index 0 modulo 3), and the 1.92 um step
# keeps the cuts far apart. Cuts in a column are 78 nm apart, so V6 spacing holds.
set landing_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set landings 0
set lane_landings {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set lower [supply_boxes $net M6]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne "dfe_lane"} continue
    if {[$inst getOrient] ne "R0"} { error "lane [$inst getName] is not in R0" }
    lassign [$inst getOrigin] origin_x origin_y
    foreach pin [[$term getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend lower [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] [$inst getName]]
      }
    }
  }
  foreach upper [supply_boxes $net M8] {
    lassign $upper ux0 uy0 ux1 uy1
    foreach box $lower {
      lassign $box lx0 ly0 lx1 ly1 lane
      set y0 [expr {max($ly0, $uy0)}]
      set y1 [expr {min($ly1, $uy1)}]
      set rows [expr {($y1 - $y0 - 22 + 46) / 78}]
      if {$rows < 2} continue
      set x0 [expr {max($lx0, $ux0) + 100}]
      set x1 [expr {min($lx1, $ux1) - 100}]
      set y [expr {($y0 + $y1) / 2}]
      set lower_via [supply_via M6 V6 M7 M7_M6 32 46 $rows 1]
      set upper_via [supply_via M7 V7 M8 M8_M7 32 46 $rows 1]
      for {set index 1} {$index < [llength $landing_tracks]} {incr index 30} {
        set x [lindex $landing_tracks $index]
        if {$x < $x0 || $x > $x1} continue
        odb::dbSBox_create $wire($net_name) $lower_via $x $y STRIPE
        odb::dbSBox_create $wire($net_name) $upper_via $x $y STRIPE
        incr landings
        if {$lane ne ""} { dict incr lane_landings "$lane $net_name" }
      }
    }
  }
}
puts "M7 landings: $landings"

# Every lane must reach both supplies.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dfe_lane"} continue
  foreach net {VDD VSS} {
    set count [expr {[dict exists $lane_landings "[$inst getName] $net"] ? [dict get $lane_landings "[$inst getName] $net"] : 0}]
    puts "  [$inst getName] $net: $count landings"
    if {$count == 0} { error "[$inst getName] has no landing on $net" }
  }
}

write_db $build/2_4_pdn.odb
