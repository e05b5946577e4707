# The mode's constraints as read on the final database, for hand-off
set corners {slow SS}
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $::env(VIEW_DIR)/tsc_$::env(SIGNOFF_MODE).sdc
