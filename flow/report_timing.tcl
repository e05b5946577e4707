# Placed timing of one mode at the slow corner
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT)
read_constraints
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
puts [format "timing: %-6s setup WNS %8.1f ps, TNS %10.1f ps, %d failing endpoints" $mode \
  [worst_slack -max] [total_negative_slack -max] \
  [sta::endpoint_violation_count max]]

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
