# Netlist and SDF of one corner for the netlist rate-switch simulation
set corner $::env(SDF_CORNER)
set corners [list $corner [dict get {slow SS fast FF} $corner]]
source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(INPUT)
# With the tree built the clocks are propagated, which the delay calculation needs for real clock slews.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_constraints

# Parasitics: a SPEF file, an extraction of the routed wires, or estimates from placement
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  read_spef $parasitics
}

if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(NETLIST)
}
write_sdf -corner $corner -divider / -digits 4 $::env(SDF)
puts "switch_sdf: $corner corner, parasitics $parasitics, clock tree [expr {$::clock_tree_built ? {built} : {not built}}]"
