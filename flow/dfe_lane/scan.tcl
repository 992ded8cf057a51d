source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its drive and Vt, with SE on scan_en. SI is held on the
# flop's own QN until the chains are stitched by location after placement. That builds
# no tie net of a few thousand loads, and every SI already carries one local load.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [[$flop getMaster] getName] -> size vt
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$flop getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
}
puts "Scan flops: [llength $flops]"

# A flop or latch without a scan twin would break a chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "[$inst getName] ($master) has no scan replacement"
  }
}

write_db $build/2_2_scan.odb
