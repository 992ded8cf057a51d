source flow/common/open.tcl
source flow/dfe_top/net_names.tcl
open_design $::env(ROUTED_ODB)
puts "nets renamed apart from instances: [rename_nets_apart]"

# Extraction rewrites the routed wires in memory and leaves zero-length
# segments behind. A detailed route later in the same session read them as
# 1.5 million violations (run 11), so every fix session reads the wires from
# a session of this kind.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ROUTED_SPEF)
