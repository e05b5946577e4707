// Four-state power-up testbench of tsc: no output or key control is unknown after reset
`timescale 1ns / 1fs

module tsc_reset_tb;

  // settings of the shared host and clocks
  localparam int AHB_WAIT_LIMIT = 2000;
  localparam bit AHB_JUDGE_RESPONSE = 1'b0;
  localparam int CLK_B_START_PS = 310;

`include "tsc_switch_common.svh"

  localparam int RUN_CYCLES = 400;

  int      checks = 0;
  bit      checking = 1'b0;
  realtime check_from = 0.0;

  // outputs and the controls that decide clocking, switching, the chain and the host port
  localparam int SIGNALS = 44;

  function automatic logic [SIGNALS-1:0] known_bits();
    logic [SIGNALS-1:0] known;
    known[0] = !$isunknown(dout_valid);
    known[1] = !$isunknown(dout_data);
    known[2] = !$isunknown(hreadyout);
    known[3] = !$isunknown(hresp);
    known[4] = !$isunknown(hrdata);
    known[5] = !$isunknown(irq);
    known[6] = !$isunknown(scan_out);
    known[7] = !$isunknown(dut.u_clock_mux.open_a);
    known[8] = !$isunknown(dut.u_clock_mux.open_b);
    known[9] = !$isunknown(dut.u_clock_mux.gated_a);
    known[10] = !$isunknown(dut.u_clock_mux.gated_b);
    known[11] = !$isunknown(dut.u_clock_mux.core_clk);
    known[12] = !$isunknown(dut.u_clock_mux.ahb_clk);
    known[13] = !$isunknown(dut.select_b);
    known[14] = !$isunknown(dut.rst);
    known[15] = !$isunknown(dut.rst_a);
    known[16] = !$isunknown(dut.rst_b);
    known[17] = !$isunknown(dut.ahb_core_rst);
    known[18] = !$isunknown(dut.mode);
    known[19] = !$isunknown(dut.switching);
    known[20] = !$isunknown(dut.output_enable);
    known[21] = !$isunknown(dut.flush);
    known[22] = !$isunknown(dut.chain_abort);
    known[23] = !$isunknown(dut.bank_load);
    known[24] = !$isunknown(dut.switch_done);
    known[25] = !$isunknown(dut.u_switch_ctrl.state);
    known[26] = !$isunknown(dut.rate_b);
    known[27] = !$isunknown(dut.loop_enable);
    known[28] = !$isunknown(dut.capture_raw);
    known[29] = !$isunknown(dut.chain_busy);
    known[30] = !$isunknown(dut.weight_load);
    known[31] = !$isunknown(dut.weight_data);
    known[32] = !$isunknown(dut.u_regs.irq_status);
    known[33] = !$isunknown(dut.core_irq);
    known[34] = !$isunknown(dut.u_ahb_slave.state);
    known[35] = !$isunknown(dut.cdc_idle);
    known[36] = !$isunknown(dut.reg_req);
    known[37] = !$isunknown(dut.reg_ack);
    known[38] = !$isunknown(dut.block_ready);
    known[39] = !$isunknown(dut.fft_done);
    known[40] = !$isunknown(dut.set_done);
    known[41] = !$isunknown(dut.estimate_valid);
    known[42] = !$isunknown(dut.corr_valid);
    known[43] = !$isunknown(dut.u_clock_mux.source_clk_n);
    return known;
  endfunction

  function automatic string signal_name(input int i);
    case (i)
      0: return "dout_valid";
      1: return "dout_data";
      2: return "hreadyout";
      3: return "hresp";
      4: return "hrdata";
      5: return "irq";
      6: return "scan_out";
      7: return "u_clock_mux.open_a";
      8: return "u_clock_mux.open_b";
      9: return "u_clock_mux.gated_a";
      10: return "u_clock_mux.gated_b";
      11: return "u_clock_mux.core_clk";
      12: return "u_clock_mux.ahb_clk";
      13: return "select_b";
      14: return "rst";
      15: return "rst_a";
      16: return "rst_b";
      17: return "ahb_core_rst";
      18: return "mode";
      19: return "switching";
      20: return "output_enable";
      21: return "flush";
      22: return "chain_abort";
      23: return "bank_load";
      24: return "switch_done";
      25: return "u_switch_ctrl.state";
      26: return "rate_b";
      27: return "loop_enable";
      28: return "capture_raw";
      29: return "chain_busy";
      30: return "weight_load";
      31: return "weight_data";
      32: return "u_regs.irq_status";
      33: return "core_irq";
      34: return "u_ahb_slave.state";
      35: return "cdc_idle";
      36: return "reg_req";
      37: return "reg_ack";
      38: return "block_ready";
      39: return "fft_done";
      40: return "set_done";
      41: return "estimate_valid";
      42: return "corr_valid";
      43: return "u_clock_mux.source_clk_n";
      default: return "?";
    endcase
  endfunction

  logic [SIGNALS-1:0] reported = '0;

  task automatic check_known();
    logic [SIGNALS-1:0] known;
    known = known_bits();
    checks++;
    for (int i = 0; i < SIGNALS; i++) begin
      if (!known[i] && !reported[i]) begin
        reported[i] = 1'b1;
        errors++;
        $display("RESET FAIL %s unknown at %0.3f ns", signal_name(i), $realtime);
      end
    end
  endtask

  // judged at every edge of every clock and at every change of an output
  always @(clk_a or clk_b or hclk)
    if (checking)
      #0.01 check_known();

  always @(dout_valid or dout_data or hreadyout or hresp or hrdata or irq or scan_out)
    if (checking)
      check_known();

  // converter, on the clock of the current mode
  logic use_b = 1'b0;
  int   group = 0;

  task automatic converter_step();
    #(DRIVE_DELAY);
    adc_valid = 1'b1;
    for (int k = 0; k < 4; k++)
      adc_data[12*k +: 12] = 12'(37 * (4 * group + k) + 5);
    group++;
  endtask

  always @(posedge clk_a)
    if (core_rst_n && !use_b)
      converter_step();

  always @(posedge clk_b)
    if (core_rst_n && use_b)
      converter_step();

  task automatic fail(input string text);
    errors++;
    $display("RESET FAIL %s", text);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge dut.u_clock_mux.core_clk);
  endtask

  task automatic expect_mode(input logic mode);
    if (dut.mode !== mode || dout_valid !== 1'b1) begin
      errors++;
      $display("RESET FAIL switch to mode %s incomplete at %0.3f ns", mode ? "B" : "A", $realtime);
    end
  endtask

  initial begin
    logic [31:0] data;
    int probe;

    // failure demonstrations: judge from time zero, or force an X after reset
    if ($test$plusargs("early"))
      checking = 1'b1;

    #(RESET_LOW);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    if (!checking)
      check_from = $realtime;
    checking = 1'b1;

    // traffic and host accesses
    ahb_read(ID, data);
    probe = 0;
    do begin
      ahb_read(CORE_STATE, data);
      probe++;
    end while (data[0] !== 1'b0 && probe < 20);
    ahb_read(STATUS, data);
    ahb_read(RATE, data);
    ahb_write(IRQ_ENABLE, 32'h1F);
    core_cycles(RUN_CYCLES / 4);

    if ($test$plusargs("force_x")) begin
      force dut.dout_valid = 1'bx;
      #3.0;
      release dut.dout_valid;
    end

    // one switch to mode B and back, as software does it
    use_b = 1'b1;
    ahb_write(RATE, 32'h1);
    core_cycles(RUN_CYCLES / 4);
    expect_mode(1'b1);
    use_b = 1'b0;
    ahb_write(RATE, 32'h0);
    core_cycles(RUN_CYCLES / 4);
    expect_mode(1'b0);
    ahb_read(IRQ_STATUS, data);
    ahb_write(IRQ_STATUS, 32'h1F);
    core_cycles(RUN_CYCLES / 4);

    if (dout_valid !== 1'b1) begin
      errors++;
      $display("RESET FAIL no corrected output at the end of the run");
    end
    $display("FIGURE reset_low_ns %0.3f", RESET_LOW);
    $display("FIGURE checked_from_ns %0.3f", check_from);
    $display("FIGURE checks %0d", checks);
    $display("FIGURE signals %0d", SIGNALS);
    $display("FIGURE end_ns %0.3f", $realtime);
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20us;
    $display("RESET FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
