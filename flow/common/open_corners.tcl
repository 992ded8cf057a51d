# KIT VIEWS
# Repair and reports after the tree need the slow and the fast corner in one session.
# The fakeram views are typical only, so both corners read the same file.
set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : "SS FF"}]
set vts [expr {[info exists ::env(VTS)] ? $::env(VTS) : "L SL"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach vt $vts {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list "{corner}" $corner] $lib]
  }
}

# DESIGN
proc open_design {file} {
  read_db $file

  # Fractional drive strengths crowd the pins, and DFFHQx4 has no scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
  source $::platform/setRC.tcl
}
