# Slow and fast corners for the stages from the clock tree on
set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $platform/liberty_suppressions.tcl

# Setup is repaired at the slow corner and hold at both, as sign-off checks
# them. A timing view names its own corner.
if {![info exists corners]} {
  set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
# The kit has two SIMPLE RVT FF views, and the older one matches the rest.
foreach {corner process} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
  }
  # The SRAMs have a typical view only, which serves both corners.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# SDC of the mode that the make target names, wire parasitics and layers
proc read_constraints {} {
  if {![info exists ::env(SIGNOFF_MODE)]} { set ::env(SIGNOFF_MODE) func_a }
  foreach script [list $::root/constraints/tsc.sdc $::platform/setRC.tcl] { source $script }
  set_routing_layers -signal M2-M7 -clock M4-M7
}
