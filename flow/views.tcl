# Hand-off views of one corner: abstract LEF and Liberty
set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
set ::env(TIMING_VIEW) 1
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF)

set views $::env(VIEW_DIR)
write_timing_model -library_name tsc_$corner -cell_name tsc $views/tsc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tsc.lef
}
