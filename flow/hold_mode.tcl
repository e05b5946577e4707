# Hold repair in the mode that SIGNOFF_MODE names, after the tree
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The paths that miss here cross between the AHB and core trees or come from
# the mux's synchronisers, and have setup to spare in every mode. Extraction
# took about 10 ps of hold from the placement estimate in the first pass, so
# the margin is twice that, and the ECO stage seldom has to route.
repair_timing -hold -hold_margin 20 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -digits 1

global_connect

write_db $::env(OUTPUT)
