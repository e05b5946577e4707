# Settings of tsc that every release signs off with

# rate modes and scan shift, from one SDC
[[mode]]
name = "func_a"
sdc = ["constraints/tsc.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/tsc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc.sdc"]

# hresetn is a synchronous AHB input, timed like the others
[[timing.port]]
name = ["hresetn"]
modes = ["func_a", "func_b"]
input_ns = [0.0, 1.25]

# scan ports in shift
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# In shift every register runs on scan_clk, so the functional ports take the
# scan budget.
[[timing.port]]
name = ["adc_valid", "adc_data*", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["dout_valid", "dout_data*", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# drivers and loads of every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The chip feeds the M9 mesh only at its bumps, one a rail every 50 um: VDD
# from (25, 25) um and VSS from (50, 50) um. Bumps over the keep-out feed
# nothing here.
[power]
sources.VDD = [
  ["M9", 75.0, 25.0],
  ["M9", 125.0, 25.0],
  ["M9", 175.0, 25.0],
  ["M9", 25.0, 75.0],
  ["M9", 75.0, 75.0],
  ["M9", 125.0, 75.0],
  ["M9", 175.0, 75.0],
  ["M9", 25.0, 125.0],
  ["M9", 75.0, 125.0],
  ["M9", 125.0, 125.0],
  ["M9", 175.0, 125.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0],
  ["M9", 100.0, 50.0],
  ["M9", 150.0, 50.0],
  ["M9", 200.0, 50.0],
  ["M9", 50.0, 100.0],
  ["M9", 100.0, 100.0],
  ["M9", 150.0, 100.0],
  ["M9", 200.0, 100.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH after the floorplan and stitched into eight chains after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset asserts asynchronously in the four reset synchronisers, each of which releases it on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_regs.irq"]
reason = "the register crossing's request and acknowledge, and the interrupt, pass two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_sync_a.q", "u_clock_mux.u_sync_b.q"]
gated_by = ["u_switch_ctrl.select_b"]
reason = "each source's gate state reaches the other source's gate and the switch control through synchronisers; the rate select gates it, as in any glitch-free clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_switch_ctrl.select_b"]
gated_by = ["u_clock_mux.u_sync_a.q", "u_clock_mux.u_sync_b.q"]
reason = "the rate select reaches each source's gate through a synchroniser, enabled only once the other gate is seen closed"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_wdata", "u_cdc.held_addr", "u_cdc.ahb_error", "u_cdc.ahb_rdata"]
reason = "held stable while the request or acknowledge that qualifies them passes its synchroniser"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes a transfer whenever htrans[1] is high, so NONSEQ and SEQ are alike and IDLE and BUSY are ignored"

# outline frozen with the RTL
[[goal]]
figure = "die_width_um"
max = 217.944

[[goal]]
figure = "die_height_um"
max = 136.080

