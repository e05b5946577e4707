# Port buffers, electrical and setup repair at the slow corner, legal placement
source [file join [file dirname [info script]] load.tcl]
read_db $::env(INPUT)
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports leaves out clocks and inputs held by case analysis, which
# include the scan inputs. The clock ports get SLVT buffers, since every cell
# up to the tree root is SLVT. The clock mux cells are released for this
# only, since insert_buffer leaves untouchable loads alone.
set mux_cells [get_cells -hierarchical *u_clock_mux/*]
unset_dont_touch $mux_cells
set clock_ports {clk_a clk_b hclk scan_clk}
set held_ports {scan_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend held_ports "scan_in\[$chain\]"
}
foreach port [concat $clock_ports $held_ports] {
  set cell [expr {$port in $held_ports ? "BUFx2_ASAP7_75t_L" : "BUFx4_ASAP7_75t_SL"}]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max(([$box xMin] + [$box xMax]) / 2.0, [[$block getCoreArea] xMin]) / 1000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set buffer [insert_buffer -net [get_nets [[[$block findBTerm $port] getNet] getName]] -buffer_cell $cell \
    -location [list $x $y] -buffer_name [string map {[ _ ] {}} $port]_port_buffer]
  if {$buffer eq ""} {
    error "place: no buffer on port $port"
  }
}
set_dont_touch $mux_cells
estimate_parasitics -placement

repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1

# new buffers and resized cells need their supply pins connected
global_connect

write_db $::env(OUTPUT)
