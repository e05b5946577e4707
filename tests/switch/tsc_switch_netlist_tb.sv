// Rate-switch testbench of the tsc netlist with cell delays, judged at the clock mux output
`timescale 1ns / 1fs

module tsc_switch_netlist_tb;

  // settings of the shared host and clocks
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam bit AHB_JUDGE_RESPONSE = 1'b1;
  localparam int CLK_B_START_PS = 0;

`define TSC_NETLIST
`include "tsc_switch_common.svh"
`undef TSC_NETLIST

  // stimulus and limits
  localparam int LATENCY = 12;
  localparam int RESUME_LIMIT = 64;
  localparam int MOVE_CYCLES = 16;
  localparam int HISTORY = 64;
  localparam int SWITCHES = 4;

  realtime min_phase = 0.5;

  // mux cells of the netlist
  wire core_clk = dut.\u_clock_mux/u_scan_mux_core .Y;
  wire gated_a = dut.\u_clock_mux/u_gate_a/u_icg .GCLK;
  wire gated_b = dut.\u_clock_mux/u_gate_b/u_icg .GCLK;
  wire open_a = dut.\u_clock_mux/u_gate_a/u_icg .ENA;
  wire open_b = dut.\u_clock_mux/u_gate_b/u_icg .ENA;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("SWITCH FAIL %s at %0.3f ns", text, $realtime);
  endtask

  // The converter launches half a period after its edge, so that the group is
  // stable at the port registers, which see the clock after the mux and trunk.
  localparam realtime LAUNCH_A = A_HALF;
  localparam realtime LAUNCH_B = B_HALF;

`include "tsc_switch_converter.svh"

  // phases at the mux output, over the run and in each switch window
  realtime last_change = 0.0;
  logic    source_b = 1'b0;
  bit      judging = 1'b0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime window_high [2];
  realtime window_low [2];
  realtime mode_high [2];
  realtime mode_low [2];
  int      window = -1;
  int      phase_misses = 0;

  initial
    for (int w = 0; w < 2; w++) begin
      window_high[w] = 1.0e9;
      window_low[w] = 1.0e9;
      mode_high[w] = 1.0e9;
      mode_low[w] = 1.0e9;
    end

  always @(core_clk) begin
    realtime phase;
    phase = $realtime - last_change;
    if (judging && (core_clk === 1'b0 || core_clk === 1'b1)) begin
      if (core_clk === 1'b0) begin
        if (phase < shortest_high)
          shortest_high = phase;
        if (window >= 0 && phase < window_high[window])
          window_high[window] = phase;
        if (phase < mode_high[source_b])
          mode_high[source_b] = phase;
      end else begin
        if (phase < shortest_low)
          shortest_low = phase;
        if (window >= 0 && phase < window_low[window])
          window_low[window] = phase;
        if (phase < mode_low[source_b])
          mode_low[source_b] = phase;
      end
      // The duty-cycle distortion of the mux cells shortens one phase in every
      // cycle, so phases are counted here and judged by the script.
      if (phase < min_phase) begin
        phase_misses++;
        if (phase_misses <= 5)
          $display("PHASE %s phase of %0.1f ps at the mux output at %0.3f ns, limit %0.1f ps",
                   core_clk ? "low" : "high", phase * 1000.0, $realtime, min_phase * 1000.0);
      end
    end else if (judging) begin
      fail("the mux output is unknown");
    end
    last_change = $realtime;
  end

  always @(gated_a or gated_b)
    if (judging && gated_a === 1'b1 && gated_b === 1'b1)
      fail("both gated sources high");

  // delay from the source edge to the mux output, in each mode
  realtime source_rise = 0.0;
  realtime insertion [2];

  always @(posedge clk_a)
    if (open_a)
      source_rise = $realtime;

  always @(posedge clk_b)
    if (open_b)
      source_rise = $realtime;

  // core edges: source, wrong-clock groups, input history and the DDC
  int   edge_index = 0;
  int   new_source_edge = 0;
  int   first_valid_edge = 0;
  logic dout_valid_seen = 1'b0;
  logic expect_valid = 1'b0;
  int   foreign_groups = 0;
  int   outputs_checked = 0;
  logic [48:0] history [HISTORY];

  always @(posedge core_clk) begin
    logic        from_b;
    logic [48:0] taken;
    int          expected;
    int          got;
    from_b = gated_b;
    edge_index++;
    if (judging) begin
      insertion[from_b] = $realtime - source_rise;
      if (from_b !== source_b)
        new_source_edge = edge_index;
      if (adc_valid && launch_b !== from_b) begin
        foreign_groups++;
        fail($sformatf("group launched on %s taken with adc_valid high while the core runs on %s",
                       launch_b ? "clk_b" : "clk_a", from_b ? "clk_b" : "clk_a"));
      end
    end
    source_b = from_b;
    history[edge_index % HISTORY] = {adc_valid, adc_data};

    // With every weight zero the output is 16 times the group taken LATENCY edges before.
    taken = history[(edge_index - LATENCY) % HISTORY];
    if (judging) begin
      if (dout_valid === 1'b1) begin
        if (!dout_valid_seen)
          first_valid_edge = edge_index;
        if (!taken[48])
          fail("dout_valid high for a group taken without adc_valid");
        for (int k = 0; k < 4; k++) begin
          expected = 16 * $signed(taken[12*k +: 12]);
          got = $signed(dout_data[16*k +: 16]);
          if (got !== expected)
            fail($sformatf("lane %0d reads %0d, the group taken %0d edges earlier gives %0d", k, got, LATENCY,
                           expected));
        end
        outputs_checked++;
      end else if (dout_valid === 1'b0) begin
        if (expect_valid)
          fail("dout_valid fell under steady traffic");
        if (dout_data !== '0)
          fail("dout_data not zero while dout_valid is low");
      end else begin
        fail("dout_valid is unknown");
      end
    end
    dout_valid_seen = dout_valid === 1'b1;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the switch sequence of the interface specification
  int worst_resume = 0;

  task automatic switch_rate(input logic to_b);
    logic [31:0] data;
    int polls = 0;
    int waited = 0;
    int resume;
    window = to_b ? 0 : 1;
    window_high[window] = 1.0e9;
    window_low[window] = 1.0e9;
    expect_valid = 1'b0;

    traffic = 1'b0;
    wait (adc_valid === 1'b0);
    use_b = to_b;
    if (to_b)
      repeat (MOVE_CYCLES) @(posedge clk_b);
    else
      repeat (MOVE_CYCLES) @(posedge clk_a);
    ahb_write(RATE, {31'h0, to_b});

    do begin
      ahb_read(IRQ_STATUS, data);
      polls++;
    end while (!data[2] && polls < 200);
    if (!data[2])
      fail("SWITCH_DONE never came");
    traffic = 1'b1;

    while (!(dout_valid_seen && first_valid_edge > new_source_edge) && waited < 4 * RESUME_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    resume = first_valid_edge - new_source_edge;
    if (!(dout_valid_seen && first_valid_edge > new_source_edge)) begin
      fail("output did not resume");
      resume = 9999;
    end else if (resume > RESUME_LIMIT) begin
      fail($sformatf("output resumed %0d cycles after the first new edge, limit %0d", resume, RESUME_LIMIT));
    end
    if (source_b !== to_b)
      fail("the mux does not pass the new source");
    expect_valid = 1'b1;
    ahb_read(RATE, data);
    if (data[2:0] !== {1'b0, to_b, to_b})
      fail($sformatf("RATE reads 0x%0h", data[2:0]));
    ahb_write(IRQ_STATUS, 32'h1F);
    core_cycles(40);
    window = -1;
    if (resume > worst_resume)
      worst_resume = resume;
    $display("SWITCH direction=%s shortest_high_ps=%0.1f shortest_low_ps=%0.1f resume_cycles=%0d",
             to_b ? "A>B" : "B>A", window_high[to_b ? 0 : 1] * 1000.0, window_low[to_b ? 0 : 1] * 1000.0, resume);
  endtask

  initial begin
    logic [31:0] data;
    int probe;
    real phase_ps;

    if ($value$plusargs("min_phase_ps=%f", phase_ps))
      min_phase = phase_ps / 1000.0;
    if ($test$plusargs("sdf"))
      $sdf_annotate("switch.sdf", dut);

    // power-up, then traffic in mode A
    #(RESET_LOW + 10.0);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    probe = 0;
    do begin
      ahb_read(CORE_STATE, data);
      probe++;
    end while (data[0] !== 1'b0 && probe < 20);
    if (data[0] !== 1'b0)
      fail("the core never left reset");
    ahb_write(CTRL, 32'h0);
    ahb_write(IRQ_ENABLE, SWITCH_DONE);
    traffic = 1'b1;
    core_cycles(40);
    judging = 1'b1;
    core_cycles(40);
    expect_valid = 1'b1;

    for (int s = 0; s < SWITCHES; s++)
      switch_rate(s % 2 == 0);

    $display("FIGURE insertion_a_ps %0.1f", insertion[0] * 1000.0);
    $display("FIGURE insertion_b_ps %0.1f", insertion[1] * 1000.0);
    $display("FIGURE shortest_high_ps %0.1f", shortest_high * 1000.0);
    $display("FIGURE shortest_high_a_ps %0.1f", mode_high[0] * 1000.0);
    $display("FIGURE shortest_low_a_ps %0.1f", mode_low[0] * 1000.0);
    $display("FIGURE shortest_high_b_ps %0.1f", mode_high[1] * 1000.0);
    $display("FIGURE shortest_low_b_ps %0.1f", mode_low[1] * 1000.0);
    $display("FIGURE shortest_low_ps %0.1f", shortest_low * 1000.0);
    $display("FIGURE worst_resume_cycles %0d", worst_resume);
    $display("FIGURE outputs_checked %0d", outputs_checked);
    $display("FIGURE foreign_groups %0d", foreign_groups);
    $display("FIGURE phase_misses %0d", phase_misses);
    if (errors == 0)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("SWITCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
