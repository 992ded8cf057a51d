source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/2_1_floorplan.odb
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Places the pins evenly from one end of an edge segment to the other, each on
# a track of its layer (offset 12 nm, pitch 48 nm on both M4 and M5).
proc spread_pins {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  if {$step < 0.096} { error "[llength $names] pins do not fit between $from and $to um" }
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $::die_width $along] -pin_size {0.24 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size {0.024 0.24} -force_to_die_boundary }
    }
    incr index
  }
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# LANE ROWS
# Each row's west and east pins lie within its lanes' height, the west lane's
# below the east lane's, so that every bus ascends northward along its edge.
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "dfe_lane" ? [$inst getName] : [continue]}
}]]
foreach name $lanes {
  regexp {(\d+)} $name -> lane
  set inst [$block findInst $name]
  set bottom($lane) [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set top($lane) [ord::dbu_to_microns [[$inst getBBox] yMax]]
}

for {set r 0} {$r < 4} {incr r} {
  set low [expr {$bottom([expr {2 * $r}]) + 1.0}]
  set high [expr {$top([expr {2 * $r}]) - 1.0}]
  set middle [expr {($low + $high) / 2}]
  set ranges [list [list $low [expr {$middle - 0.5}]] [list [expr {$middle + 0.5}] $high]]

  foreach lane [list [expr {2 * $r}] [expr {2 * $r + 1}]] range $ranges {
    set descriptors [concat "desc_valid\[$lane\]" "desc_ready\[$lane\]" \
      [bus desc_data [expr {112 * $lane}] [expr {112 * $lane + 111}]]]
    spread_pins $descriptors M4 west {*}$range

    set results [concat "res_valid\[$lane\]" "res_credit\[$lane\]" \
      [bus res_data [expr {96 * $lane}] [expr {96 * $lane + 95}]]]
    spread_pins $results M4 east {*}$range
  }
}

# SOUTH EDGE
# The clock enters at the foot of the vertical channel, where its trunk starts.
set west_lane [$block findInst [lindex $lanes 0]]
set east_lane [$block findInst [lindex $lanes 1]]
set trunk [expr {([ord::dbu_to_microns [[$west_lane getBBox] xMax]] + [ord::dbu_to_microns [[$east_lane getBBox] xMin]]) / 2}]
spread_pins {core_rst_n core_clk} M5 south [expr {$trunk - 1.2}] [expr {$trunk + 0.0}]

set register_port [concat reg_clk reg_rst_n reg_req reg_we reg_ack \
  [bus reg_addr 0 15] [bus reg_wdata 0 31] [bus reg_rdata 0 31]]
spread_pins $register_port M5 south 20.0 [expr {$trunk - 12.0}]

# Each lane's chains enter and leave at the bottom of its west edge, so their
# ports sit at the foot of the strip or channel that leads there: the west
# lanes' at the west strip, the east lanes' beside the clock at the foot of
# the vertical channel. Spread elsewhere along the edge, these wires climbed
# straight over the lanes, where only M7 runs north, and overflowed there.
set west_x [ord::dbu_to_microns [[$west_lane getBBox] xMin]]
set west_chains {}
set east_chains {}
foreach name $lanes {
  regexp {(\d+)} $name -> lane
  for {set chain 0} {$chain < 8} {incr chain} {
    set bit [expr {4 + 8 * $lane + $chain}]
    if {$lane % 2} {
      lappend east_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
    } else {
      lappend west_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
}
spread_pins $west_chains M5 south 1.5 [expr {$west_x - 1.5}]
spread_pins $east_chains M5 south [expr {$trunk + 1.0}] [expr {$trunk + 12.0}]
set top_chains [list scan_en]
for {set bit 0} {$bit < 4} {incr bit} { lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]" }
spread_pins $top_chains M5 south [expr {$trunk + 14.0}] [expr {$trunk + 30.0}]

# Every port must have a place by now.
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] was not placed" }
}

write_db $build/2_2_pins.odb
