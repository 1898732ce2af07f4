set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set design_top [expr {[info exists ::env(LFNST_TOP)] ? $::env(LFNST_TOP) : "lfnst"}]

# LIBERTY AT SS
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
proc read_stage {path} {
  read_db $path

  # Clock wires are estimated on M5, where the tree is routed, and not at
  # the platform's mean clock resistance.
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}
}
