// Glitch-free source mux and scan clock muxes.
//
// Each source is gated by a kit ICG whose enable leaves a two-flop chain in
// that source's own domain. A side asks to open only while the other side's
// enable is low, so the old source closes after a whole high phase before
// the new one opens on a whole rising edge. The core reset raises the request
// of clk_a and clears the chain of clk_b, so a reset in mode B still closes
// clk_b before clk_a opens.
module tsc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_a,
  input  logic rst_b,
  input  logic select_b,
  output logic open_a,
  output logic open_b,
  output logic core_clk,
  output logic ahb_clk
);

  logic request_a;
  logic request_b;
  logic gated_a;
  logic gated_b;
  logic source_clk_n;
  logic scan_clk_n;
  logic function_mode;

  // interlock
  assign request_a = (~select_b | rst_a) & ~open_b;
  assign request_b = select_b & ~open_a;

  // The clk_a chain has no reset of its own, because a reset must keep clk_a
  // running for the core's synchronous resets and open it only after clk_b.
  tsc_sync u_sync_a (
    .clk (clk_a),
    .rst (1'b0),
    .d   (request_a),
    .q   (open_a)
  );

  tsc_sync u_sync_b (
    .clk (clk_b),
    .rst (rst_b),
    .d   (request_b),
    .q   (open_b)
  );

  // source gates
  tsc_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (open_a),
    .test_enable (1'b0),
    .gated_clk   (gated_a)
  );

  tsc_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (open_b),
    .test_enable (1'b0),
    .gated_clk   (gated_b)
  );

  // The gated sources join in a NOR and the core's scan mux is an OAI22, two
  // inverting stages, so that each edge of the source passes one rising and
  // one falling output. Their rise and fall delays then nearly cancel: from
  // the port buffer to the mux output they differ by 1.2 to 1.5 ps at SS, TT
  // and FF, against 2.7 to 12.5 ps through an OR and an AO22 (design review
  // R8, duty-cycle distortion).
  NOR2x2_ASAP7_75t_SL u_join (
    .A (gated_a),
    .B (gated_b),
    .Y (source_clk_n)
  );

  // scan muxes
  assign function_mode = ~scan_mode;

  INVx2_ASAP7_75t_SL u_scan_inv (
    .A (scan_clk),
    .Y (scan_clk_n)
  );

  // core_clk = ~((source_clk_n | scan_mode) & (scan_clk_n | function_mode))
  OAI22x1_ASAP7_75t_SL u_scan_mux_core (
    .A1 (source_clk_n),
    .A2 (scan_mode),
    .B1 (scan_clk_n),
    .B2 (function_mode),
    .Y  (core_clk)
  );

  AO22x2_ASAP7_75t_SL u_scan_mux_ahb (
    .A1 (hclk),
    .A2 (function_mode),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (ahb_clk)
  );

endmodule
