# Detailed routing and antenna check; fillers come with the final database
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
read_guides $::env(INPUT).guide
set ::clock_tree_built 1
read_constraints

# layers M2 to M7, as read_constraints sets them
# tee runs its command as a list, without substitution, so the list is built here.
tee -variable route_log [list detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]

# A marker left by the router stops the flow here, since sign-off's deck
# samples only part of the die.
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  error "detail_route: the router's log gives no count of violations"
}
if {[lindex $counts end]} {
  error "detail_route: the router left [lindex $counts end] markers"
}

# The kit's technology file has no antenna rules, so this reports nothing
# unless that changes.
check_antennas

write_db $::env(OUTPUT)
