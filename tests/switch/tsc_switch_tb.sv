// Rate-switch testbench of tsc, judged at the clock mux output
`timescale 1ns / 1fs

module tsc_switch_tb;

  // settings of the shared host and clocks
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam bit AHB_JUDGE_RESPONSE = 1'b1;
  localparam int CLK_B_START_PS = 0;

`include "tsc_switch_common.svh"

  localparam int TERMS = tsc_pkg::TERMS;
  localparam int LATENCY = tsc_coeff_pkg::LATENCY;

  // stimulus and limits
  localparam int RESUME_LIMIT = 64;
  localparam int OUTPUT_TOLERANCE = 512;
  localparam int HISTORY = 64;
  localparam int RESET_PHASES = 12;
  localparam int STAGE_TIMEOUT = 60000;
  localparam int MOVE_CYCLES = 16;

  // skew banks, LSB 2^-20 sample
  localparam logic [15:0] BANK_A [4] = '{16'sd4000, -16'sd3000, 16'sd2000, -16'sd1000};
  localparam logic [15:0] BANK_B [4] = '{-16'sd2500, 16'sd3500, -16'sd1500, 16'sd500};

  // run options
  realtime min_phase = 0.5;
  bit inject_glitch = 1'b0;
  bit old_order = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("SWITCH FAIL %s at %0.3f ns", text, $realtime);
  endtask

  // twiddle table, quarter wave
  logic [31:0] twiddle [256];

  initial begin
    real angle;
    int cosine;
    int sine;
    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * 3.14159265358979 * i / 1024.0;
      cosine = (i == 0) ? 32767 : int'($floor(32768.0 * $cos(angle) + 0.5));
      sine = int'($floor(32768.0 * $sin(angle) + 0.5));
      twiddle[i] = {16'(sine), 16'(cosine)};
    end
  end

  // converter launch, just after the clock edge
  localparam realtime LAUNCH_A = DRIVE_DELAY;
  localparam realtime LAUNCH_B = DRIVE_DELAY;

`include "tsc_switch_converter.svh"

  // clock phases at the mux output
  realtime last_change = 0.0;
  bit      phase_started = 1'b0;
  logic    clock_level;
  realtime shortest_phase = 1.0e9;
  realtime window_shortest [3];
  realtime switch_shortest = 1.0e9;
  int      window = -1;

  initial
    for (int w = 0; w < 3; w++)
      window_shortest[w] = 1.0e9;

  always @(dut.u_clock_mux.core_clk) begin
    realtime phase;
    string   level;
    if (phase_started && dut.u_clock_mux.core_clk !== clock_level) begin
      phase = $realtime - last_change;
      if (phase < shortest_phase)
        shortest_phase = phase;
      if (window >= 0 && phase < window_shortest[window])
        window_shortest[window] = phase;
      if (window >= 0 && phase < switch_shortest)
        switch_shortest = phase;
      if (phase < min_phase) begin
        level = "low";
        if (clock_level)
          level = "high";
        fail($sformatf("%s phase of %0.1f ps at the mux output, limit %0.1f ps", level, phase * 1000.0,
                       min_phase * 1000.0));
      end
    end
    if (!phase_started || dut.u_clock_mux.core_clk !== clock_level) begin
      phase_started = 1'b1;
      clock_level = dut.u_clock_mux.core_clk;
      last_change = $realtime;
    end
  end

  // both gated sources high at once would merge two pulses
  always @(dut.u_clock_mux.gated_a or dut.u_clock_mux.gated_b)
    if (dut.u_clock_mux.gated_a && dut.u_clock_mux.gated_b)
      fail("both gated sources high");

  // core edges: source of each rising edge, input history, DDC
  int      edge_index = 0;
  logic    source_b = 1'b0;
  realtime last_rise = 0.0;
  int      new_source_edge = 0;
  realtime stop_time = 0.0;
  int      first_valid_edge = 0;
  int      drop_edge = 0;
  int      landing_edge = 0;
  logic    rate_b_seen = 1'b0;
  logic    dout_valid_seen = 1'b0;
  logic    expect_valid = 1'b0;
  logic [48:0] history [HISTORY];

  int foreign_groups = 0;
  int switch_foreign = 0;
  int first_taken_edge = 0;
  int done_edge = 0;
  bit await_group = 1'b0;

  always @(posedge dut.u_clock_mux.core_clk) begin
    logic        from_b;
    logic [48:0] taken;
    int          expected;
    int          got;
    from_b = dut.u_clock_mux.gated_b;
    edge_index++;

    // A group launched on the other clock may reach the port registers with
    // any timing, so it must never arrive with adc_valid high.
    if (adc_valid && !dut.rst && launch_b !== from_b) begin
      foreign_groups++;
      switch_foreign++;
      fail($sformatf("group launched on %s taken with adc_valid high while the core runs on %s",
                     launch_b ? "clk_b" : "clk_a", from_b ? "clk_b" : "clk_a"));
    end
    if (dut.switch_done)
      done_edge = edge_index;
    if (edge_index > 1 && from_b != source_b) begin
      new_source_edge = edge_index;
      stop_time = $realtime - last_rise;
      await_group = window > 0;
    end
    if (await_group && adc_valid && !dut.rst) begin
      first_taken_edge = edge_index;
      await_group = 1'b0;
    end
    source_b = from_b;
    last_rise = $realtime;
    history[edge_index % HISTORY] = {adc_valid, adc_data};
    if (dut.rate_b !== rate_b_seen)
      landing_edge = edge_index;
    rate_b_seen = dut.rate_b;

    // the group sampled here was taken by the input registers LATENCY edges ago
    taken = history[(edge_index - LATENCY) % HISTORY];
    if (dout_valid) begin
      if (!dout_valid_seen)
        first_valid_edge = edge_index;
      if (!taken[48])
        fail("dout_valid high for a group taken without adc_valid");
      for (int k = 0; k < 4; k++) begin
        expected = 16 * $signed(taken[12*k +: 12]);
        got = $signed(dout_data[16*k +: 16]);
        if (got - expected > OUTPUT_TOLERANCE || expected - got > OUTPUT_TOLERANCE)
          fail($sformatf("lane %0d reads %0d, the group taken %0d edges earlier gives %0d", k, got,
                         LATENCY, expected));
      end
    end else begin
      if (dout_valid_seen)
        drop_edge = edge_index;
      if (expect_valid)
        fail("dout_valid fell under steady traffic");
      if (dout_data !== '0)
        fail("dout_data not zero while dout_valid is low");
    end
    dout_valid_seen = dout_valid;
  end

  // an invalid group enters the window as zeros, whatever adc_data did
  int invalid_groups = 0;

  always @(negedge dut.u_clock_mux.core_clk)
    if (!dut.rst && !dut.u_correction.group_valid) begin
      invalid_groups++;
      if (dut.u_correction.group_data !== '0)
        fail("an invalid group enters the window with nonzero samples");
    end

  // units holding a block or a load when the chain is aborted
  logic [5:0] busy_at_abort;
  logic       abort_seen = 1'b0;

  always @(posedge dut.u_clock_mux.core_clk)
    if (dut.chain_abort) begin
      busy_at_abort = {dut.loop_busy, dut.estimator_busy, dut.search_busy,
                       dut.u_averager.state == 2'd2, dut.fft_busy, dut.capture_busy};
      abort_seen = 1'b1;
    end

  // weights from a skew bank, as the loop filter computes them
  function automatic logic [TERMS*64-1:0] weights_of(input logic [15:0] bank [4]);
    longint s [4];
    longint mean_free [4];
    longint a [4];
    longint b [4];
    longint total = 0;
    longint row [4][4];
    logic [TERMS*64-1:0] packed_weights;
    for (int k = 0; k < 4; k++) begin
      s[k] = longint'($signed(bank[k]));
      if (s[k] > tsc_pkg::SKEW_CLAMP)
        s[k] = tsc_pkg::SKEW_CLAMP;
      if (s[k] < -tsc_pkg::SKEW_CLAMP)
        s[k] = -tsc_pkg::SKEW_CLAMP;
      total += s[k];
    end
    for (int k = 0; k < 4; k++) begin
      mean_free[k] = 4 * s[k] - total;
      a[k] = mean_free[k] >>> 7;
      b[k] = (s[(k + 1) % 4] - s[(k + 3) % 4]) >>> 5;
    end
    for (int k = 0; k < 4; k++) begin
      row[0][k] = mean_free[k] >>> 3;
      row[1][k] = (a[k] * a[k] + 64) >>> 7;
      row[2][k] = (a[k] * a[(k + 2) % 4] + 64) >>> 7;
      row[3][k] = (a[k] * b[k] + 64) >>> 7;
    end
    for (int t = 0; t < TERMS; t++)
      for (int k = 0; k < 4; k++)
        packed_weights[(4 * t + k) * 16 +: 16] = 16'(row[t][k]);
    return packed_weights;
  endfunction

  function automatic logic [127:0] banks_now();
    logic [127:0] banks;
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 4; k++)
        banks[(4 * m + k) * 16 +: 16] = dut.u_loop_filter.bank[m][k];
    return banks;
  endfunction

  // From the switch's own bank load until the first set of the new mode ends (or the
  // next abort), neither bank nor the weights in force may change.
  logic [TERMS*64-1:0] held_weights;
  logic [127:0]        held_banks;
  logic                holding = 1'b0;
  logic                hold_mode;
  int                  holds_to_set = 0;
  int                  holds_to_abort = 0;
  int                  holds_to_reset = 0;

  always @(posedge dut.u_clock_mux.core_clk) begin
    if (dut.rst && holding) begin
      holding = 1'b0;
      holds_to_reset++;
    end
    if (holding) begin
      if (dut.weight_data !== held_weights)
        fail("weights changed before a set captured in the new mode finished");
      if (banks_now() !== held_banks)
        fail("a skew bank changed before a set captured in the new mode finished");
      if (dut.set_done) begin
        holding = 1'b0;
        holds_to_set++;
        if (dut.set_mode !== hold_mode)
          fail("first set after the switch is tagged with the old mode");
      end else if (dut.chain_abort) begin
        holding = 1'b0;
        holds_to_abort++;
      end
    end
  end

  // stages of the background chain
  function automatic bit in_stage(input string stage);
    case (stage)
      "capture": return dut.u_capture.filling && !dut.fft_busy;
      "fft": return dut.u_fft.running;
      "averager": return dut.u_averager.state == 2'd2;
      "search": return dut.search_busy;
      "estimator": return dut.estimator_busy;
      "load": return dut.u_loop_filter.pending || dut.u_loop_filter.armed;
      default: return 1'b0;
    endcase
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge dut.u_clock_mux.core_clk);
  endtask

  task automatic wait_stage(input string stage, output bit found);
    int waited = 0;
    found = 1'b0;
    while (waited < STAGE_TIMEOUT) begin
      @(posedge dut.u_clock_mux.core_clk);
      waited++;
      if (in_stage(stage)) begin
        found = 1'b1;
        break;
      end
    end
    if (!found)
      fail($sformatf("the chain never reached the %s stage", stage));
  endtask

  // figures per switch
  int switches = 0;
  int worst_resume = 0;

  task automatic new_clock_cycles(input logic on_b, input int count);
    if (on_b)
      repeat (count) @(posedge clk_b);
    else
      repeat (count) @(posedge clk_a);
  endtask

  // Software polls for SWITCH_DONE as an interrupt handler would, and only then
  // lets the converter raise adc_valid.
  task automatic await_switch_done(input string name, output int polls);
    logic [31:0] data;
    polls = 0;
    do begin
      ahb_read(IRQ_STATUS, data);
      polls++;
    end while (!data[2] && polls < 200);
    if (!data[2])
      fail($sformatf("%s: SWITCH_DONE never came", name));
    traffic = 1'b1;
  endtask

  // The converter drops adc_valid on the core's clock, moves to the new clock
  // with adc_valid low, software writes RATE_B and waits for SWITCH_DONE, and
  // adc_valid rises on the new clock. With +old_order the converter moves with
  // adc_valid high and RATE_B follows, which must fail. The checks cover the
  // clock, the output drop and resume, INTERRUPTED, the bank load and the hold.
  task automatic switch_rate(input logic to_b, input string name, input int expect_stage);
    logic [31:0] data;
    int          resume;
    int          direction;
    int          waited;
    int          polls;
    bit          lost = 1'b0;
    logic [TERMS*64-1:0] expected_weights;
    logic [15:0] new_bank [4];
    bit          glitch_now;

    direction = to_b ? 1 : 2;
    window = direction;
    switch_shortest = 1.0e9;
    expect_valid = 1'b0;
    abort_seen = 1'b0;
    glitch_now = inject_glitch && switches == 0;

    // failure demonstration: a 150 ps pulse while the core clock is stopped
    if (glitch_now)
      fork
        begin
          wait (!dut.u_clock_mux.open_a && !dut.u_clock_mux.open_b && !dut.u_clock_mux.core_clk);
          #0.3;
          force dut.u_clock_mux.core_clk = 1'b1;
          #0.15;
          release dut.u_clock_mux.core_clk;
        end
      join_none

    switch_foreign = 0;
    first_taken_edge = 0;
    if (old_order) begin
      use_b = to_b;
      ahb_write(RATE, {31'h0, to_b});
    end else begin
      traffic = 1'b0;
      wait (adc_valid === 1'b0);
      use_b = to_b;
      new_clock_cycles(to_b, MOVE_CYCLES);
      ahb_write(RATE, {31'h0, to_b});
    end

    fork
      if (!old_order)
        await_switch_done(name, polls);
      begin
        // new source
        waited = 0;
        while (dut.mode !== to_b && waited < 200) begin
          @(posedge dut.u_clock_mux.core_clk);
          waited++;
        end
        if (dut.mode !== to_b) begin
          fail($sformatf("%s: the switch to %s never took effect", name, to_b ? "B" : "A"));
          lost = 1'b1;
        end else begin
          if (source_b !== to_b)
            fail($sformatf("%s: mode changed while the mux still passes the old source", name));

          // bank load and the weights of the new mode
          for (int k = 0; k < 4; k++)
            new_bank[k] = dut.u_loop_filter.bank[to_b][k];
          expected_weights = weights_of(new_bank);
          waited = 0;
          while (!dut.weight_load && waited < 40) begin
            @(posedge dut.u_clock_mux.core_clk);
            waited++;
          end
          if (!dut.weight_load)
            fail($sformatf("%s: no weight load after the switch", name));
          @(posedge dut.u_clock_mux.core_clk);
          if (dut.weight_data !== expected_weights)
            fail($sformatf("%s: weights after the switch are not those of bank %s", name, to_b ? "B" : "A"));
          held_weights = dut.weight_data;
          held_banks = banks_now();
          hold_mode = to_b;
          holding = 1'b1;
        end
      end
    join
    if (lost)
      return;

    // resume
    waited = 0;
    while (!(dout_valid_seen && first_valid_edge > new_source_edge) && waited < 4 * RESUME_LIMIT) begin
      @(posedge dut.u_clock_mux.core_clk);
      waited++;
    end
    resume = first_valid_edge - new_source_edge;
    if (!(dout_valid_seen && first_valid_edge > new_source_edge)) begin
      fail($sformatf("%s: output did not resume", name));
      resume = 9999;
    end else if (resume > RESUME_LIMIT) begin
      fail($sformatf("%s: output resumed %0d cycles after the first new edge, limit %0d", name, resume,
                     RESUME_LIMIT));
    end
    expect_valid = 1'b1;
    if (drop_edge > landing_edge + 2)
      fail($sformatf("%s: dout_valid fell %0d edges after RATE_B was written", name, drop_edge - landing_edge));
    if (!abort_seen)
      fail($sformatf("%s: no chain abort", name));
    if (dut.capture_busy || dut.fft_busy || dut.averager_busy || dut.search_busy || dut.estimator_busy ||
        dut.loop_busy)
      fail($sformatf("%s: a unit still holds a block after the abort", name));

    // switch status and interrupt cause
    ahb_read(RATE, data);
    if (data[2:0] !== {1'b0, to_b, to_b})
      fail($sformatf("%s: RATE reads 0x%0h", name, data[2:0]));
    ahb_read(IRQ_STATUS, data);
    if (!data[2])
      fail($sformatf("%s: SWITCH_DONE not set", name));
    // The drop of adc_valid is a gap, which restarts a block being captured
    // before the switch aborts the chain, so that block is not interrupted.
    if (expect_stage == 0 && !old_order) begin
      if (busy_at_abort[0])
        fail($sformatf("%s: the block being captured was not restarted by the drop of adc_valid", name));
    end else if (expect_stage >= 0) begin
      if (!busy_at_abort[expect_stage])
        fail($sformatf("%s: the %s stage was not busy when the switch aborted the chain", name, name));
    end
    if (data[3] !== (busy_at_abort != '0))
      fail($sformatf("%s: INTERRUPTED reads %0d with units busy %06b at the abort", name, data[3], busy_at_abort));
    if (expect_stage < 0 && busy_at_abort != '0)
      fail($sformatf("%s: units busy %06b with an idle chain", name, busy_at_abort));
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low with SWITCH_DONE enabled", name));
    ahb_write(IRQ_STATUS, 32'h1F);

    window = -1;
    switches++;
    if (resume > worst_resume)
      worst_resume = resume;
    $display("SWITCH case=%s direction=%s busy=%06b interrupted=%0d drop_edges=%0d stop_ps=%0.1f shortest_ps=%0.1f resume_cycles=%0d done_cycles=%0d first_group_cycles=%0d foreign=%0d",
             name, to_b ? "A>B" : "B>A", busy_at_abort, data[3], drop_edge - landing_edge,
             stop_time * 1000.0, switch_shortest * 1000.0, resume, done_edge - new_source_edge,
             first_taken_edge - new_source_edge, switch_foreign);
  endtask

  // core reset at a phase of clk_b while the mux passes clk_b
  realtime reset_shortest = 1.0e9;

  task automatic reset_in_mode_b(input int step);
    logic [31:0] data;
    int waited = 0;
    window = 0;
    window_shortest[0] = 1.0e9;
    expect_valid = 1'b0;
    @(posedge clk_b);
    #(step * 2.0 * B_HALF / RESET_PHASES);
    core_rst_n = 1'b0;
    #(RESET_LOW);
    core_rst_n = 1'b1;

    // software moves the converter back to mode A
    use_b = 1'b0;
    while (dut.rst && waited < 100) begin
      @(posedge dut.u_clock_mux.core_clk);
      waited++;
    end
    if (dut.rst)
      fail($sformatf("reset at phase %0d: the core never left reset", step));
    if (!dut.u_clock_mux.open_a || dut.u_clock_mux.open_b || source_b)
      fail($sformatf("reset at phase %0d: the mux did not return to clk_a", step));
    waited = 0;
    do begin
      ahb_read(CORE_STATE, data);
      waited++;
    end while (data[0] && waited < 20);
    ahb_read(RATE, data);
    if (data[2:0] !== 3'b000)
      fail($sformatf("reset at phase %0d: RATE reads 0x%0h", step, data[2:0]));
    core_cycles(20);
    window = -1;
    if (window_shortest[0] < reset_shortest)
      reset_shortest = window_shortest[0];
    $display("RESET phase=%0d/%0d shortest_ps=%0.1f", step, RESET_PHASES, window_shortest[0] * 1000.0);
  endtask

  task automatic check_twiddle();
    logic [31:0] data;
    int wrong = 0;
    for (int i = 0; i < 256; i++) begin
      ahb_read(TWIDDLE + 14'(4 * i), data);
      if (data !== twiddle[i])
        wrong++;
    end
    if (wrong > 0)
      fail($sformatf("%0d twiddle words lost over the core reset", wrong));
  endtask

  task automatic setup_core(input logic [31:0] control);
    ahb_write(BLOCKS, 32'd1);
    ahb_write(REF_BIN, TONE_BIN);
    ahb_write(IRQ_ENABLE, SWITCH_DONE | INTERRUPTED);
    ahb_write(CTRL, control);
  endtask

  // sequence
  string stages [6] = '{"capture", "fft", "averager", "search", "estimator", "load"};

  initial begin
    logic [31:0] data;
    bit found;
    int probe = 0;
    real phase_ps;

    if ($value$plusargs("min_phase_ps=%f", phase_ps))
      min_phase = phase_ps / 1000.0;
    inject_glitch = $test$plusargs("glitch");
    old_order = $test$plusargs("old_order");

    // power-up
    #(RESET_LOW + 10.0);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    do begin
      ahb_read(CORE_STATE, data);
      probe++;
    end while (data[0] && probe < 20);

    // boot: twiddle table, banks, settings
    for (int i = 0; i < 256; i++)
      ahb_write(TWIDDLE + 14'(4 * i), twiddle[i]);
    for (int k = 0; k < 4; k++) begin
      ahb_write(SKEW_A + 14'(4 * k), {16'h0, BANK_A[k]});
      ahb_write(SKEW_B + 14'(4 * k), {16'h0, BANK_B[k]});
    end
    setup_core(LOOP_EN | REF_MANUAL);
    traffic = 1'b1;

    // a switch in each direction inside every stage of the chain
    if ($test$plusargs("chain"))
      for (int s = 0; s < 6; s++) begin
        for (int d = 0; d < 2; d++) begin
          wait_stage(stages[s], found);
          if (found)
            switch_rate(d == 0, stages[s], s);
        end
      end

    // the same with the loop off, where nothing may be flagged
    ahb_write(CTRL, REF_MANUAL);
    core_cycles(50);
    switch_rate(1'b1, "idle", -1);
    core_cycles(50);
    switch_rate(1'b0, "idle", -1);

    // core reset at swept phases of clk_b
    for (int step = 0; step < RESET_PHASES; step++) begin
      core_cycles(50);
      switch_rate(1'b1, "before-reset", -1);
      core_cycles(100);
      reset_in_mode_b(step);
      if (step == 0)
        check_twiddle();
      setup_core(REF_MANUAL);
    end

    $display("FIGURE switches %0d", switches);
    $display("FIGURE shortest_phase_ps %0.1f", shortest_phase * 1000.0);
    $display("FIGURE shortest_phase_a_to_b_ps %0.1f", window_shortest[1] * 1000.0);
    $display("FIGURE shortest_phase_b_to_a_ps %0.1f", window_shortest[2] * 1000.0);
    $display("FIGURE shortest_phase_reset_ps %0.1f", reset_shortest * 1000.0);
    $display("FIGURE worst_resume_cycles %0d", worst_resume);
    $display("FIGURE foreign_groups %0d", foreign_groups);
    $display("FIGURE invalid_groups %0d", invalid_groups);
    $display("FIGURE holds_to_set %0d", holds_to_set);
    $display("FIGURE holds_to_abort %0d", holds_to_abort);
    $display("FIGURE holds_to_reset %0d", holds_to_reset);
    if (errors == 0)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("SWITCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
