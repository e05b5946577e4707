# Floorplan and scan targets, shared by the flow and its checks

# outline
set utilization 0.53
set aspect 1.6

# keep-out for the sample-clock PLL, at the south-west corner
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3}]
set keepout_signal_layers {M6 M7}

# signal routing
set signal_layers {M1 M2 M3 M4 M5 M6 M7}

# pins by edge
set west_pins {clk_a clk_b scan_clk scan_mode scan_en core_rst_n adc_valid}
for {set i 0} {$i < 48} {incr i} { lappend west_pins adc_data\[$i\] }
for {set i 0} {$i < 8} {incr i} { lappend west_pins scan_in\[$i\] }
set east_pins {dout_valid}
for {set i 0} {$i < 64} {incr i} { lappend east_pins dout_data\[$i\] }
for {set i 0} {$i < 8} {incr i} { lappend east_pins scan_out\[$i\] }
set north_pins {hclk hresetn hsel hwrite hready hreadyout hresp irq}
foreach {bus bits} {haddr 14 htrans 2 hsize 3 hwdata 32 hrdata 32} {
  for {set i 0} {$i < $bits} {incr i} { lappend north_pins $bus\[$i\] }
}

# SRAM row from west to east: mirrored pairs whose pins face a shared channel
set sram_pairs {
  {u_avg_even u_avg_odd}
  {u_avg_pow u_twiddle}
  {u_fft0 u_fft1}
  {u_cap0 u_cap1}
}

# scan: seven core chains that differ by two flops at most, and one AHB chain
set core_chains 7
set chain_balance 2
