# Fillers, then the final database, netlist, DEF for the GDS merge and extracted parasitics
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# Fillers and decaps of each threshold, since a row's implant follows the
# cells beside the gap.
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
write_def $::env(DEF)
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} [file rootname $::env(OUTPUT)].v

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef

report_worst_slack -max
report_worst_slack -min
report_design_area
