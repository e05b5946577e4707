# Threshold swaps that mend setup on the routed database, found in a session
# of their own and applied by the ECO round that follows
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_dont_touch [get_cells -hierarchical {*u_clock_mux/u_gate_* *u_clock_mux/u_join *u_clock_mux/u_scan_inv *u_clock_mux/u_scan_mux_*}]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The resizer's swaps need the global router's callbacks, and those take the
# swapped cells' wires off, so this database is not kept.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -sequence vt_swap

set swaps [open $::env(SWAPS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
    puts $swaps [list [$inst getName] $master]
  }
}
close $swaps
