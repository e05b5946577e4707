# Cells and pin orders of the clock mux path in release 1.1
# With them the two edges of clk_a reach the mux output 0.12 ps apart at SS
# and under 0.01 ps at FF (run record Clock mux balance ECO).
set mux_masters {
  clk_a_port_buffer BUFx3_ASAP7_75t_SL
  u_clock_mux/u_join NOR2x1_ASAP7_75t_L
}

# pin, then the pin whose net it takes
set mux_pin_orders {}
