# Jena-TSC sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# planned 50,000 placed cells; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 6.0
macro_mw.fakeram7_256x32 = 3.0

# converter clocks
[[timing.clock]]
name = ["clk_a"]
modes = ["func_a", "func_b"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_b"]
modes = ["func_a", "func_b"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

# core clock at the mux output
[[timing.clock]]
name = ["core_clk"]
modes = ["func_a"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_b"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

# fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func_a", "func_b"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock: the largest stated setup uncertainty
[[timing.clock]]
name = ["*"]
modes = ["*"]
uncertainty_ns = [0.008, 0.075]

# converter sample bus
[[timing.port]]
name = ["adc_valid", "adc_data*"]
modes = ["func_a"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["adc_valid", "adc_data*"]
modes = ["func_b"]
input_ns = [0.0, 0.60]

# corrected output to the DDC
[[timing.port]]
name = ["dout_valid", "dout_data*"]
modes = ["func_a"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["dout_valid", "dout_data*"]
modes = ["func_b"]
output_ns = [0.0, 0.53]

# AHB-Lite and the interrupt, on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.0]

# sustained throughput, from the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# sample in to corrected sample out, worst run
[[goal]]
figure = "bench_max_latency_cycles"
max = 13.0

# outline frozen with the RTL: 217.944 x 136.080 um die
[[goal]]
figure = "die_area_um2"
max = 29658
