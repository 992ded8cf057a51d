source flow/common/open.tcl
set build $::env(BUILD)
open_design $build/2_2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the lane's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The fakeram supplies are M4 bars across the whole macro, reached from the M5 straps above
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set macros [lsort -unique $macros]
set small_macros [lsearch -all -inline -glob $macros fakeram7_64x*]
set band_macros [lsearch -all -inline -not -glob $macros fakeram7_64x*]

define_pdn_grid -name band_macros -macro -cells $band_macros -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid band_macros -layers {M4 M5}

# The analysis feeds a macro's current into the middle of each M4 bar. With the core
# straps 5.4 um apart, the ESI and segment macros in the logic band dropped 1.48%,
# so they get their own M5 straps every 1.08 um (0.70% in the same analysis).
define_pdn_grid -name small_macros -macro -cells $small_macros -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

pdngen

# CONNECTIVITY
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
