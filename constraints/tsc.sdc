# Jena-TSC constraints for func_a, func_b and shift, in ps and fF
source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func_a
}
if {$mode ni {func_a func_b shift}} {
  error "tsc.sdc: unknown mode $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock mux cells
set gate_a [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_mux/u_gate_a/*]
set gate_b [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_mux/u_gate_b/*]
set mux_core [get_cells -hierarchical -filter "ref_name =~ OAI22*" *u_clock_mux/u_scan_mux_core]
set mux_out [get_pins -of_objects $mux_core -filter "direction == output"]

# converter clocks
create_clock -name clk_a -period 1000 [get_ports clk_a]
create_clock -name clk_b -period 1333.3 [get_ports clk_b]
set_clock_uncertainty -setup 30 [get_clocks clk_a]
set_clock_uncertainty -setup 40 [get_clocks clk_b]

# fabric clock, or the scan clock in its place
if {$mode ne "shift"} {
  create_clock -name hclk -period 2500 [get_ports hclk]
  set_clock_uncertainty -setup 75 [get_clocks hclk]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk]
  set_clock_uncertainty -setup 75 [get_clocks {clk_a clk_b}]
}

# core clock at the glitch-free mux output
# Before the tree the core registers see the selected source itself. The
# generated clock comes once the tree is built, because a clock defined on the
# mux output stops the tree builder.
set core_period(func_a) 1000
set core_period(func_b) 1333.3
set core_source(func_a) clk_a
set core_source(func_b) clk_b
if {$mode eq "shift"} {
  set core_clock scan_clk
} elseif {$tree_built} {
  # The source reaches the mux output through a gate, so the clock is
  # -combinational to keep its latency off the gate's enable register. It
  # stands on the scan mux's output, where the source's two inversions, in
  # the join and the scan mux, have cancelled.
  create_generated_clock -name core_clk -combinational \
    -source [get_ports $core_source($mode)] -master_clock $core_source($mode) $mux_out
  set_clock_uncertainty -setup [expr {$mode eq "func_a" ? 30 : 40}] [get_clocks core_clk]
  set core_clock core_clk
} else {
  set core_clock $core_source($mode)
}
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# mode selection
if {$mode eq "shift"} {
  # Shift: scan_clk drives the core and the AHB domain through the scan muxes.
  set_case_analysis 1 [get_ports scan_mode]
  # Shift: every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional modes: the scan muxes pass the functional clocks.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional modes: scan flops take their data input.
  set_case_analysis 0 [get_ports scan_en]
}
# The timer passes a clock through a gate whose enable is held low, so the
# closed side is held at the gate's output.
if {$mode eq "func_a"} {
  # Mode A: the rate select keeps the clk_b gate of the mux closed.
  set_case_analysis 0 [get_pins -of_objects $gate_b -filter "name == GCLK"]
} elseif {$mode eq "func_b"} {
  # Mode B: the rate select keeps the clk_a gate of the mux closed.
  set_case_analysis 0 [get_pins -of_objects $gate_a -filter "name == GCLK"]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty is typical only, so its delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port drivers and loads
# The hand-off timing views leave the driver out, since a view counts it into
# every arc and the chip adds its own.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set adc_ports [get_ports {adc_valid adc_data[*]}]
set dout_ports [get_ports {dout_valid dout_data[*]}]
# hresetn is a synchronous reset of the AHB domain, timed like its inputs.
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode ne "shift"} {
  # converter sample bus
  set adc_budget(func_a) 450
  set adc_budget(func_b) 600
  set outside [at_mean_arrival $core_clock]
  set_input_delay {*}$outside -max $adc_budget($mode) $adc_ports
  set_input_delay {*}$outside -min 0 $adc_ports

  # corrected output to the DDC
  set dout_budget(func_a) 400
  set dout_budget(func_b) 530
  set_output_delay {*}$outside -max $dout_budget($mode) $dout_ports
  set_output_delay {*}$outside -min 0 $dout_ports

  # AHB-Lite and the interrupt
  set outside [at_mean_arrival hclk]
  set_input_delay {*}$outside -max 1250 $ahb_inputs
  set_input_delay {*}$outside -min 0 $ahb_inputs
  set_output_delay {*}$outside -max 1000 $ahb_outputs
  set_output_delay {*}$outside -min 0 $ahb_outputs
} else {
  # scan ports
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 2000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 2000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # functional ports in shift
  # Every register runs on scan_clk here, so the functional ports get the scan
  # budget to leave no port path open.
  set_input_delay {*}$outside -max 2000 [concat $adc_ports $ahb_inputs]
  set_input_delay {*}$outside -min 0 [concat $adc_ports $ahb_inputs]
  set_output_delay {*}$outside -max 2000 [concat $dout_ports $ahb_outputs]
  set_output_delay {*}$outside -min 0 [concat $dout_ports $ahb_outputs]
}

# scan chain ends in function
if {$mode ne "shift"} {
  # In function the chip's test controller holds scan_in low, and scan_en
  # keeps every flop on its data input anyway.
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # scan_out follows the last flop of its chain but is read only in shift:
  # one core period as a bound, and no hold check.
  set_max_delay -ignore_clock_latency 1000 -to $scan_outputs
  set_false_path -hold -to $scan_outputs
}

# core reset
# core_rst_n asserts asynchronously in four reset synchronisers, which
# release it on their own clocks: one clk_a period and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# crossings
# The interlock of the mux passes each source's enable to the other source
# through synchronisers, so both directions are bounded by one clk_a period
# without a hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_a] -to [get_clocks clk_b]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_b] -to [get_clocks clk_a]
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]

if {$mode ne "shift"} {
  set closed_source(func_a) clk_b
  set closed_source(func_b) clk_a

  # Requests, acknowledges and held data between the core and the AHB domain
  # pass two-flop synchronisers, so each direction is bounded by one core
  # period without a hold check.
  set_max_delay -ignore_clock_latency $core_period($mode) -from [get_clocks $core_clock] -to [get_clocks hclk]
  set_max_delay -ignore_clock_latency $core_period($mode) -from [get_clocks hclk] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks $core_clock]

  # The rate select and the mux status cross between the core and the closed
  # source through synchronisers: one clk_a period, no hold check.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks $core_clock] -to [get_clocks $closed_source($mode)]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks $closed_source($mode)] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $closed_source($mode)]
  set_false_path -hold -from [get_clocks $closed_source($mode)] -to [get_clocks $core_clock]
} else {
  # In shift the rate select and the mux status cross between scan_clk and
  # both sources through synchronisers: one clk_a period, no hold check.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
  set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]
}
