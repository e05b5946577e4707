# Kit views, slow corner and the mode's constraints for every flow stage
set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $platform/liberty_suppressions.tcl

# slow corner, LVT first so that new flops and clock cells take it
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# The kit's 1x-and-smaller cells crowd the pins, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# SDC of the mode that the make target names, and wire parasitics
proc read_constraints {} {
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func_a
  }
  read_sdc $::root/constraints/tsc.sdc
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}
