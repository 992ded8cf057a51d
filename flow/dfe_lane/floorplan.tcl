source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/1_2_yosys.v

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {inst side} {
  set box [$inst getBBox]
  return [expr {double([$box $side]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc find_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "macro $name not found"
  }
  return $inst
}

# SYNTHESIZED AREA
# Flops count at the size of their scan twin, which replaces them before placement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized area: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
# 52% utilization, in the proportions of the first estimate (164 x 127 um)
set utilization 0.52
set aspect [expr {127.0 / 164.0}]
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set pairs [expr {round(ceil($core_area / $core_width / (2 * $row_height)))}]

# Pins sit in a margin west and east, clear of the power straps. Two rows above and below
# keep the outer rails and their vias inside the die.
set pin_margin 1.080
set rail_margin [expr {2 * $row_height}]

# place_macro puts a macro on a 0.048 um grid in y, so that its M4 pins are on track.
# Flush with the north edge, the band needs the core's top edge on that grid too.
while {round(($rail_margin + $pairs * 2 * $row_height) * 1000) % 48} {
  incr pairs
}
set core_height [expr {$pairs * 2 * $row_height}]
set core_top [expr {$rail_margin + $core_height}]

set die_width [expr {$core_width + 2 * $pin_margin}]
set die_height [expr {$core_height + 2 * $rail_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_margin $rail_margin [expr {$pin_margin + $core_width}] $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# MACRO BAND
set evi_top    [find_macro u_evi_bank0/u_ram]
set evi_bottom [find_macro u_evi_bank1/u_ram]
set group0     [find_macro u_group_bank0/u_ram]
set group1     [find_macro u_group_bank1/u_ram]
set mac0       [find_macro u_mac_way0/u_ram]
set mac1       [find_macro u_mac_way1/u_ram]
set alias      [find_macro u_alias/u_ram]

# West to east along the north edge. A macro has its pins on its west edge in R0, and MY
# turns them east, so each facing pair shares one channel. Channels share the free width
# by weight, and gaps are fixed (a halo each side between backs).
set halo 2.0
set band {
  {channel 8}
  {column MY}
  {channel 12}
  {group0 MY}
  {channel 20}
  {group1 R0}
  {gap 4.0}
  {mac0 MY}
  {channel 18}
  {mac1 R0}
  {channel 8}
  {alias R0}
  {gap 2.0}
}
set free $core_width
set weights 0
foreach item $band {
  lassign $item kind value
  switch $kind {
    channel { incr weights $value }
    gap     { set free [expr {$free - $value}] }
    column  { set free [expr {$free - [[$evi_top getMaster] getWidth] / double($dbu)}] }
    default { set free [expr {$free - [[[set $kind] getMaster] getWidth] / double($dbu)}] }
  }
}
if {$free < 40.0} {
  error "macro band leaves [format %.1f $free] um for its channels"
}

set x $pin_margin
foreach item $band {
  lassign $item kind value
  switch $kind {
    channel { set x [expr {$x + $free * $value / $weights}] }
    gap     { set x [expr {$x + $value}] }
    column {
      # The lower macro stands 144 nm west of the upper one. The upper macro's rd_out[0]
      # pin lies 48 nm above its lower edge, and M4 wants 72 nm between that pin and the
      # lower macro's obstruction, which covers the whole macro.
      set height [expr {[[$evi_top getMaster] getHeight] / double($dbu)}]
      place_macro -macro_name [$evi_top getName] -orientation $value -location [list $x [expr {$core_top - $height}]]
      place_macro -macro_name [$evi_bottom getName] -orientation $value \
        -location [list [expr {$x - 0.144}] [expr {$core_top - 2 * $height}]]
      set x [micron $evi_top xMax]
    }
    default {
      set inst [set $kind]
      set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      place_macro -macro_name [$inst getName] -orientation $value -location [list $x [expr {$core_top - $height}]]
      set x [micron $inst xMax]
    }
  }
}
set band_bottom [micron $group0 yMin]

# LOGIC BAND MACROS
# ESI under the EVI column and segment under group/DF 0, near the input, pins facing each other
set esi     [find_macro u_esi/u_ram]
set segment [find_macro u_segment/u_ram]
set height [expr {[[$esi getMaster] getHeight] / double($dbu)}]
set width [expr {[[$esi getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$esi getName] -orientation MY \
  -location [list [expr {[micron $evi_bottom xMax] - $width}] [expr {$band_bottom - $halo - $height}]]
set height [expr {[[$segment getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$segment getName] -orientation R0 \
  -location [list [micron $group0 xMin] [expr {$band_bottom - $halo - $height}]]

# HALOS
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [list $evi_top $evi_bottom $esi $segment $group0 $group1 $mac0 $mac1 $alias] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PIN ACCESS BLOCKAGES
# Cells stay 2 um further from each pin edge of the band. The blockage leaves out the endcaps
# that close the channel's rows, which the detailed placer would otherwise count as misplaced.
# Each EVI macro gets its own, since the two pin edges are 144 nm apart, and the column is
# split at the last row edge below the upper macro's halo.
set pin_keepout 2.0
set endcap [expr {[[$db findMaster TAPCELL_ASAP7_75t_L] getWidth] / double($dbu)}]
foreach inst [list $evi_top $evi_bottom $group0 $group1 $mac0 $mac1 $alias] {
  if {[$inst getOrient] eq "MY"} {
    set west [expr {[micron $inst xMax] + $halo}]
    set east [expr {$west + $pin_keepout}]
  } else {
    set east [expr {[micron $inst xMin] - $halo}]
    set west [expr {$east - $pin_keepout}]
  }
  set bottom [expr {[micron $inst yMin] - $halo}]
  set top [micron $inst yMax]
  if {$inst eq $evi_bottom} {
    set top [expr {$rail_margin + floor(($top - $halo - $rail_margin) / $row_height) * $row_height}]
  }
  set probe_x [expr {round(($west + $east) / 2 * $dbu)}]
  set probe_y [expr {round(([micron $inst yMin] + 1.0) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $probe_x && $probe_x <= [$box xMax] && [$box yMin] <= $probe_y && $probe_y <= [$box yMax]} {
      set west [expr {max($west, [$box xMin] / double($dbu) + $endcap)}]
      set east [expr {min($east, [$box xMax] / double($dbu) - $endcap)}]
    }
  }
  create_blockage -region [list $west $bottom $east $top]
}

# PINS
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      return [list $bit]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $bit -> base index] && $base eq $name} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    error "port $name not found"
  }
  return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

# Evenly spaced from south to north, in the order given, alternating between M4 and M6
proc spread_pins {ports side low high} {
  set names [concat {*}[lmap port $ports { port_bits $port }]]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {($side eq "west" ? [$die xMin] : [$die xMax]) / double($dbu)}]
  set step [expr {($high - $low) / [llength $names]}]
  set y [expr {$low + $step / 2}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.384 $width] \
      -force_to_die_boundary -placed_status
    set y [expr {$y + $step}]
    incr index
  }
  return [llength $names]
}

# West over the whole height, east within the logic band where results leave
set placed [spread_pins {scan_in scan_out scan_en desc_valid desc_data rst_n core_clk
  tbl_wr tbl_rd tbl_sel tbl_addr tbl_word tbl_rvalid tbl_rdata tbl_wdata} \
  west [expr {$rail_margin + 1.0}] [expr {$core_top - 1.0}]]
incr placed [spread_pins {res_valid res_data} east [expr {$rail_margin + 1.0}] [expr {$band_bottom - $halo}]]
if {$placed != [llength [$block getBTerms]]} {
  error "placed $placed of [llength [$block getBTerms]] pins"
}

write_db $build/2_1_floorplan.odb
