# Which flip-flops get a scan twin, shared by the floorplan, scan and check scripts

# The clock mux and the reset synchronisers must not shift: their flops
# select and release the clocks that shifting uses.
set unscanned_paths {*u_clock_mux/* *u_reset_sync*/*}

# first stage of every two-flop synchroniser
set sync_first_stage {*/stage1$*}

proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(S?[LR])$} $master_name -> drive vt]} {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_unscanned {inst_name} {
  foreach pattern $::unscanned_paths {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Instances that the scan swap replaces
proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne "" && ![is_unscanned [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
