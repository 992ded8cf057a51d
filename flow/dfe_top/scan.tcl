source flow/common/open.tcl
set build $::env(BUILD)

open_design $build/2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN REPLACEMENT
# Every DFFHQN becomes the SDFH of its size and Vt, under its own name, with
# SE on scan_en. The chains are stitched after placement, so until then SI
# sits on the flop's own QN.
set scan_enable [$block findNet scan_en]

set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { error "no scan flop for [[$inst getMaster] getName]" }

  set pins {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr replaced
}
puts "scan replacement: $replaced flops"

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $build/2_5_scan.odb
