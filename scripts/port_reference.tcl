# The top's port delays are referred to the register that the SDC's helper
# picks in the top's own session of one mode and corner, with the lanes as
# their views: the budgets belong to the top's clock at the hand-off. Flat
# timing reads the same SDC with this register written in.
source flow/common/open_corners.tcl
source flow/dfe_top/net_names.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP_BUILD)
set output $::env(OUTPUT)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$top/6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$top/6_final.spef"}]
open_design $database
# A stage's database can still give a net its instance's name, which the
# stage's extraction wrote apart
rename_nets_apart

set ::clock_tree_built 1
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a0"}]
read_sdc flow/dfe_top/dfe_top[dict get {a0 "" b0 _b0} $revision]_$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

set references {}
foreach clock {core_clk reg_clk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "no reference register for $clock: $words"
  }
  set pin [get_full_name [lindex $words 3]]
  dict set references $clock $pin
  puts "$mode $corner $clock reference $pin"
}
file mkdir [file dirname $output]
set file [open $output w]
puts $file $references
close $file
