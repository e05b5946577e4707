include = ["signoff/tsc.limits.toml", "signoff/tsc.common.toml"]
design = "$eco/design.json"

# The ECO's build folder and the release build that it starts from, named
# with -D eco=... and -D flow=... for a trial.
[vars]
eco = "build/eco"
flow = "build/flow"

# The ECO's netlist is compared with a synthesis of the patched RTL.
[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Base layers are left out, since a resized cell changes them and its
# neighbours' fillers with it.
[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["clk_a_port_buffer5588", "u_clock_mux/u_join", "u_clock_mux/u_scan_mux_core"]
reason = "the ECO gives the clk_a port buffer and the mux's NOR join new sizes, and swaps the pins that the clock takes on the NOR and on the core's scan mux, so that the rising and falling edges of clk_a reach the mux output at nearly the same time; all three stay in place on the same nets, with two pairs of pins swapped"

# size of the ECO
# The router moves wires of neighbouring nets when it routes the changed
# cells' six nets: the clock trunk and the first nets of both trees, the AHB
# clock, and six nets of the averager that run beside the mux.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18
