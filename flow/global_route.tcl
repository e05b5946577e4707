# Global routing on M2 to M7 and repair on routed parasitics
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set_dont_touch [get_cells -hierarchical {*u_clock_mux/u_gate_* *u_clock_mux/u_join *u_clock_mux/u_scan_inv *u_clock_mux/u_scan_mux_*}]

# M1 carries the cells' own pins and rails, and M8 and M9 belong to the
# chip's power. The keep-out is closed to M2 to M5 by the floorplan's
# obstructions, which leaves M6 and M7 to cross it.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
# Extraction of the routed wires took about 10 ps of setup and of hold from
# these estimates in the clean run, so both are repaired with margin, and the
# ECO is left with threshold swaps.
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt

check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

global_connect

write_db $::env(OUTPUT)
write_guides $::env(OUTPUT).guide
