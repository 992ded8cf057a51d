source flow/common/open.tcl
source flow/dfe_top/net_names.tcl
set build $::env(BUILD)
open_design $build/5_15_trim_hold.odb

global_connect
check_placement -verbose

# NET NAMES
puts "nets renamed apart from instances: [rename_nets_apart]"
check_power_grid -net VDD
check_power_grid -net VSS

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} ? [$master getName] : [continue]}
}]]
write_verilog -remove_cells $physical $build/6_final.v

# PARASITICS
# The kit has one set of extraction rules, so one file serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
