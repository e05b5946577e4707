# Cells and pin orders of the clock mux path in release 1.3
# Chosen with eco/balance.py on release 1.2's routed database, and the pin
# orders after a first routing of the cells (run record Clock mux balance on
# release 1.2). clk_a_port_buffer stands for the buffer that the flow put on
# the clk_a port. Both new cells are narrower than the old ones and stay in
# place.
set mux_masters {
  clk_a_port_buffer BUFx2_ASAP7_75t_L
  u_clock_mux/u_join NOR2x1_ASAP7_75t_R
}

# pin, then the pin whose net it takes: gated_a on the NOR's B, and the
# source on the OAI22's A2
set mux_pin_orders {
  u_clock_mux/u_join {A B B A}
  u_clock_mux/u_scan_mux_core {A1 A2 A2 A1}
}
