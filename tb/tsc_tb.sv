// Top-level testbench of tsc
`timescale 1ns / 1ps

module tsc_tb;

  // register map
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CORE_STATE = 14'h0004;
  localparam logic [13:0] CTRL = 14'h0010;
  localparam logic [13:0] RATE = 14'h0014;
  localparam logic [13:0] BLOCKS = 14'h0018;
  localparam logic [13:0] GAIN = 14'h001C;
  localparam logic [13:0] REF_BIN = 14'h0020;
  localparam logic [13:0] MARGIN = 14'h0024;
  localparam logic [13:0] STATUS = 14'h0030;
  localparam logic [13:0] IRQ_STATUS = 14'h0034;
  localparam logic [13:0] IRQ_ENABLE = 14'h0038;
  localparam logic [13:0] REF_USED = 14'h003C;
  localparam logic [13:0] SKEW_A = 14'h0040;
  localparam logic [13:0] SKEW_B = 14'h0050;
  localparam logic [13:0] WEIGHT = 14'h0060;
  localparam logic [13:0] TONE_BIN = 14'h00A0;
  localparam logic [13:0] TONE_POW = 14'h00A4;
  localparam logic [13:0] TWIDDLE = 14'h1000;
  localparam logic [13:0] AVG_POW = 14'h2000;
  localparam logic [13:0] AVG_EVEN = 14'h2800;
  localparam logic [13:0] AVG_ODD = 14'h3000;

  localparam logic [31:0] ID_VALUE = 32'h54534301;

  // CTRL bits
  localparam logic [31:0] LOOP_EN = 32'h1;
  localparam logic [31:0] CAPTURE_RAW = 32'h2;
  localparam logic [31:0] REF_MANUAL = 32'h4;
  localparam logic [31:0] HOLD = 32'h8;

  // IRQ_STATUS bits
  localparam logic [31:0] SET_DONE = 32'h01;
  localparam logic [31:0] LOAD_DONE = 32'h02;
  localparam logic [31:0] SWITCH_DONE = 32'h04;
  localparam logic [31:0] INTERRUPTED = 32'h08;
  localparam logic [31:0] REF_LOST = 32'h10;

  // what the DDC compares the output with
  localparam int NONE = 0;
  localparam int IDENTITY = 1;
  localparam int MODEL = 2;
  localparam int VALIDITY = 3;

  localparam int TERMS = tsc_pkg::TERMS;
  localparam int SKEW_CLAMP = 31457;
  localparam string CASES = "tests/cases/";

  // clocks and resets
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial
    forever #0.5 clk_a = ~clk_a;

  // 1.3333 ns as 0.667 high and 0.666 low, started off the clk_a grid
  initial begin
    #0.31;
    forever begin
      #0.667 clk_b = 1'b1;
      #0.666 clk_b = 1'b0;
    end
  end

  initial begin
    #0.17;
    forever #1.25 hclk = ~hclk;
  end

  initial
    forever #5.0 scan_clk = ~scan_clk;

  // ports
  logic        adc_valid;
  logic [47:0] adc_data;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  logic        dout_valid;
  logic [63:0] dout_data;
  logic [7:0]  scan_out;
  logic        hsel;
  logic [13:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  // one slave on the bus
  assign hready = hreadyout;

  tsc dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .core_rst_n(core_rst_n),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .scan_out(scan_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // converter, DDC and host
  logic use_b = 1'b0;
  int   edge_count;
  int   stream_index;
  int   stream_run;
  logic stream_on;

  tsc_converter u_converter (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .use_b(use_b),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .edge_count(edge_count),
    .stream_index(stream_index),
    .stream_run(stream_run),
    .stream_on(stream_on)
  );

  tsc_ddc_checker u_ddc (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .use_b(use_b),
    .dout_valid(dout_valid),
    .dout_data(dout_data),
    .edge_count(edge_count),
    .stream_index(stream_index),
    .stream_run(stream_run),
    .stream_on(stream_on),
    .adc_valid(adc_valid),
    .adc_data(adc_data)
  );

  tsc_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  string test = "workload";
  string place = "capture";
  int errors = 0;
  realtime deadline = 100us;

  // case header, one 32-bit word a line
  typedef struct {
    int groups;
    int latency;
    int span_before;
    int span_after;
    int terms;
    logic [15:0] skew [4];
    logic [15:0] weight [16];
    logic [15:0] applied [4];
    int tone;
  } header_t;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s: %s at %0t ps", test, text, $time);
  endtask

  task automatic read_header(input string name, output header_t header);
    logic [31:0] words [0:29];
    for (int i = 0; i < 30; i++)
      words[i] = 'x;
    $readmemh({CASES, name, ".hdr.hex"}, words);
    if ($isunknown(words[0]) || $isunknown(words[4])) begin
      $display("BENCH FAIL %s: case header %s unreadable", test, name);
      $finish;
    end
    header.groups = words[0];
    header.latency = words[1];
    header.span_before = words[2];
    header.span_after = words[3];
    header.terms = words[4];
    for (int k = 0; k < 4; k++)
      header.skew[k] = words[5 + k][15:0];
    for (int i = 0; i < 16; i++)
      header.weight[i] = i < header.terms * 4 ? words[9 + i][15:0] : 16'h0;
    for (int k = 0; k < 4; k++)
      header.applied[k] = words[25 + k][15:0];
    header.tone = words[29];
    if (header.terms != TERMS)
      fail($sformatf("case %s was made for %0d terms, the design has %0d", name, header.terms, TERMS));
  endtask

  // timing helpers
  task automatic core_cycles(input int count);
    repeat (count) @(u_converter.stepped);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // register helpers
  task automatic write_bank(input logic [13:0] bank, input logic [15:0] skew [4]);
    for (int k = 0; k < 4; k++)
      u_ahb.write(bank + 14'(4 * k), {16'h0, skew[k]});
  endtask

  task automatic check_bank(input logic [13:0] bank, input logic [15:0] skew [4], input string name);
    for (int k = 0; k < 4; k++)
      u_ahb.check(bank + 14'(4 * k), 32'hFFFFFFFF, {16'h0, skew[k]}, $sformatf("%s%0d", name, k));
  endtask

  // terms that are not built read zero
  task automatic check_weights(input logic [15:0] weight [16], input string name);
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 4; k++)
        u_ahb.check(WEIGHT + 14'(16 * t + 4 * k), 32'hFFFFFFFF, {16'h0, weight[4 * t + k]},
                    $sformatf("WEIGHT %0d,%0d for %s", t, k, name));
  endtask

  // The model's weight function (weights_from_skews), for banks that the loop has stepped
  // and that no case header holds. check_model_weights compares it with the case headers.
  function automatic void model_weights(input logic [15:0] skew [4], output logic [15:0] weight [16]);
    int s [4];
    int c [4];
    int a [4];
    int b [4];
    int total;
    int value;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      s[k] = $signed(skew[k]);
      if (s[k] > SKEW_CLAMP)
        s[k] = SKEW_CLAMP;
      else if (s[k] < -SKEW_CLAMP)
        s[k] = -SKEW_CLAMP;
      total += s[k];
    end
    for (int k = 0; k < 4; k++) begin
      c[k] = 4 * s[k] - total;
      a[k] = c[k] >>> 7;
      b[k] = (s[(k + 1) % 4] - s[(k + 3) % 4]) >>> 5;
    end
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 4; k++) begin
        case (t)
          0: value = c[k] >>> 3;
          1: value = (a[k] * a[k] + 64) >>> 7;
          2: value = (a[k] * a[(k + 2) % 4] + 64) >>> 7;
          default: value = (a[k] * b[k] + 64) >>> 7;
        endcase
        weight[4 * t + k] = t < TERMS ? 16'(value) : 16'h0;
      end
  endfunction

  task automatic check_model_weights();
    string names [8] = '{"workload", "func_b", "gaps", "tone_a", "tone_b", "regs_mixed", "regs_single", "regs_clamp"};
    header_t header;
    logic [15:0] weight [16];
    foreach (names[i]) begin
      read_header(names[i], header);
      model_weights(header.skew, weight);
      if (weight != header.weight)
        fail($sformatf("the weight function gives other weights than the model for case %s", names[i]));
    end
  endtask

  task automatic check_bank_weights(input logic [15:0] skew [4], input string name);
    logic [15:0] weight [16];
    model_weights(skew, weight);
    check_weights(weight, name);
  endtask

  task automatic read_bank(input logic [13:0] bank, output logic [15:0] skew [4]);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      u_ahb.read(bank + 14'(4 * k), data);
      skew[k] = data[15:0];
    end
  endtask

  task automatic write_twiddle();
    logic [31:0] table_words [0:255];
    for (int i = 0; i < 256; i++)
      table_words[i] = 'x;
    $readmemh({CASES, "twiddle.hex"}, table_words);
    for (int i = 0; i < 256; i += 8) begin
      for (int j = 0; j < 8; j++) begin
        if ($isunknown(table_words[i + j])) begin
          $display("BENCH FAIL %s: twiddle table unreadable", test);
          $finish;
        end
        u_ahb.seq_write[j] = 1'b1;
        u_ahb.seq_addr[j] = TWIDDLE + 14'(4 * (i + j));
        u_ahb.seq_size[j] = 3'd2;
        u_ahb.seq_wdata[j] = table_words[i + j];
      end
      u_ahb.issue(8);
      for (int j = 0; j < 8; j++)
        if (u_ahb.seq_error[j] !== 1'b0)
          fail($sformatf("twiddle write %0d refused", i + j));
    end
  endtask

  // waits until IRQ_STATUS shows every bit of mask, polling every few host cycles
  task automatic wait_status(input logic [31:0] mask, input int limit_cycles, input string what,
                             output int waited);
    logic [31:0] data;
    int start;
    start = edge_count;
    forever begin
      u_ahb.read(IRQ_STATUS, data);
      if ((data & mask) == mask)
        break;
      if (edge_count - start > limit_cycles) begin
        fail($sformatf("%s not seen within %0d cycles", what, limit_cycles));
        break;
      end
      host_cycles(4);
    end
    waited = edge_count - start;
  endtask

  // waits for irq, which the caller has enabled for the event
  task automatic wait_irq(input int limit_cycles, input string what, output int waited);
    int start;
    start = edge_count;
    while (irq !== 1'b1 && edge_count - start <= limit_cycles)
      @(posedge hclk);
    if (irq !== 1'b1)
      fail($sformatf("%s not seen within %0d cycles", what, limit_cycles));
    waited = edge_count - start;
  endtask

  // stream helpers
  task automatic stream_case(input string name, input header_t header, input int first);
    u_ddc.span_before = header.span_before;
    u_ddc.span_after = header.span_after;
    u_converter.load({CASES, name, ".in.hex"}, header.groups);
    u_converter.start(first);
  endtask

  task automatic expect_case(input string name, input header_t header);
    u_ddc.load({CASES, name, ".out.hex"}, header.groups, u_converter.run);
    u_ddc.kind = MODEL;
  endtask

  // waits for the output to start, then makes every expected group compulsory
  task automatic settle(input int limit_cycles, input string what);
    int start;
    start = edge_count;
    u_ddc.strict = 1'b0;
    while (dout_valid !== 1'b1 && edge_count - start <= limit_cycles)
      core_cycles(1);
    if (dout_valid !== 1'b1) begin
      fail($sformatf("no output %s within %0d cycles", what, limit_cycles));
      return;
    end
    core_cycles(64);
    if (u_ddc.latency < 0) begin
      fail($sformatf("latency not found %s", what));
      for (int l = 1; l <= 40; l++)
        if (u_ddc.candidates[l])
          $display("  candidate %0d: %0d hits", l, u_ddc.hits[l]);
      $display("  %0d outputs judged", u_ddc.measured);
    end
    u_ddc.strict = 1'b1;
  endtask

  task automatic apply_reset();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (20) @(posedge clk_a);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    repeat (3) @(posedge clk_a);
    #0.41;
    core_rst_n = 1'b1;
    wait_core_out_of_reset(200);
    u_ddc.enabled = 1'b1;
  endtask

  task automatic wait_core_out_of_reset(input int limit_cycles);
    logic [31:0] data;
    int start;
    start = edge_count;
    forever begin
      u_ahb.read(CORE_STATE, data);
      if (data[0] === 1'b0)
        break;
      if (edge_count - start > limit_cycles) begin
        fail("CORE_STATE still shows reset");
        break;
      end
    end
  endtask

  // rising edges of the converter clocks and of hclk
  localparam int CLOCK_A = 0;
  localparam int CLOCK_B = 1;
  localparam int CLOCK_H = 2;
  localparam int KEPT_EDGES = 256;
  localparam realtime SAME_INSTANT = 0.0005;

  realtime edge_times [3][KEPT_EDGES];
  int      clock_edges [3] = '{0, 0, 0};

  function automatic void note_edge(input int clock);
    edge_times[clock][clock_edges[clock] % KEPT_EDGES] = $realtime;
    clock_edges[clock]++;
  endfunction

  always @(posedge clk_a)
    note_edge(CLOCK_A);

  always @(posedge clk_b)
    note_edge(CLOCK_B);

  always @(posedge hclk)
    note_edge(CLOCK_H);

  // the n-th kept edge after a time for n > 0, before it for n < 0; -1 when not kept
  function automatic realtime edge_near(input int clock, input realtime at, input int n);
    int oldest;
    int count;
    realtime t;
    oldest = clock_edges[clock] > KEPT_EDGES ? clock_edges[clock] - KEPT_EDGES : 0;
    count = 0;
    if (n > 0) begin
      if (oldest > 0 && edge_times[clock][oldest % KEPT_EDGES] > at)
        return -1.0;
      for (int i = oldest; i < clock_edges[clock]; i++) begin
        t = edge_times[clock][i % KEPT_EDGES];
        if (t > at + SAME_INSTANT) begin
          count++;
          if (count == n)
            return t;
        end
      end
    end else begin
      for (int i = clock_edges[clock] - 1; i >= oldest; i--) begin
        t = edge_times[clock][i % KEPT_EDGES];
        if (t < at - SAME_INSTANT) begin
          count++;
          if (count == -n)
            return t;
        end
      end
    end
    return -1.0;
  endfunction

  // kept edges after one time, up to and including another
  function automatic int edges_between(input int clock, input realtime after, input realtime upto);
    int oldest;
    int count;
    realtime t;
    oldest = clock_edges[clock] > KEPT_EDGES ? clock_edges[clock] - KEPT_EDGES : 0;
    count = 0;
    for (int i = oldest; i < clock_edges[clock]; i++) begin
      t = edge_times[clock][i % KEPT_EDGES];
      if (t > after + SAME_INSTANT && t < upto + SAME_INSTANT)
        count++;
    end
    return count;
  endfunction

  function automatic bit edge_at(input int clock, input realtime at);
    for (int i = 0; i < KEPT_EDGES && i < clock_edges[clock]; i++)
      if (edge_times[clock][i] > at - SAME_INSTANT && edge_times[clock][i] < at + SAME_INSTANT)
        return 1'b1;
    return 1'b0;
  endfunction

  // how software waits for SWITCH_DONE
  localparam int BY_IRQ = 0;
  localparam int BY_STATUS = 1;
  localparam int BY_RATE = 2;

  localparam int SWITCH_DONE_EDGE = 11;
  localparam int FIRST_GROUP_LIMIT = 38;
  localparam int RESUME_LIMIT = 64;

  // LATENCY as every case header states it
  int model_latency = -1;

  logic [31:0] switch_enable;
  realtime     switch_address;
  int          switch_seen_edge;
  realtime     irq_rise_time = -1.0;

  always @(posedge irq)
    irq_rise_time = $realtime;

  // Steps 1 to 3 of a rate switch: the converter drops adc_valid on the old clock and
  // moves to the new one with it low, and software writes RATE_B, after the move or
  // before it. SWITCH_DONE alone is enabled on irq meanwhile, because irq times it.
  task automatic switch_start(input logic to_b, input bit write_first);
    int limit;
    u_converter.stop();
    u_ahb.read(IRQ_ENABLE, switch_enable);
    u_ahb.write(IRQ_ENABLE, SWITCH_DONE);
    u_ahb.write(IRQ_STATUS, SWITCH_DONE);

    // the gap drains from the output under the caller's checks
    limit = 64;
    while (dout_valid !== 1'b0 && limit > 0) begin
      core_cycles(1);
      limit--;
    end
    if (dout_valid !== 1'b0)
      fail("dout_valid still high 64 cycles after adc_valid fell");
    u_ddc.strict = 1'b0;
    u_ddc.kind = u_ddc.latency >= 0 ? VALIDITY : NONE;
    if (!write_first)
      use_b = to_b;

    // The crossing must be idle for the write to take its fixed path, which the timing
    // below assumes. It is idle within four AHB clocks of the previous response.
    host_cycles(4);
    if (irq !== 1'b0)
      fail("irq high before the RATE write, with SWITCH_DONE clear and alone enabled");
    irq_rise_time = -1.0;
    u_ahb.write(RATE, {31'h0, to_b});
    switch_address = u_ahb.address_time;
    use_b = to_b;
  endtask

  // Steps 5 and 6: software waits for SWITCH_DONE, then the converter raises adc_valid on
  // the new clock. The switch is then timed from the clock edges.
  task automatic switch_finish(input logic to_b, input int first, input int wait_by);
    logic [31:0] data;
    int start;
    start = edge_count;
    case (wait_by)
      BY_IRQ:
        while (irq !== 1'b1 && edge_count - start <= 2000)
          @(posedge hclk);
      BY_STATUS:
        do
          u_ahb.read(IRQ_STATUS, data);
        while (data[2] !== 1'b1 && edge_count - start <= 2000);
      default:
        do
          u_ahb.read(RATE, data);
        while (data[2:1] !== {1'b0, to_b} && edge_count - start <= 2000);
    endcase
    if (edge_count - start > 2000) begin
      fail("SWITCH_DONE not seen within 2000 cycles");
      return;
    end
    switch_seen_edge = edge_count;
    u_converter.start(first);

    u_ahb.write(IRQ_ENABLE, switch_enable);
    u_ahb.check(RATE, 32'h7, {29'h0, 1'b0, to_b, to_b}, "RATE after the switch");
    u_ahb.check(STATUS, 32'h3, {30'h0, 1'b0, to_b}, "STATUS after the switch");
    while (dout_valid !== 1'b1 && edge_count - start <= 400)
      core_cycles(1);
    if (dout_valid !== 1'b1) begin
      fail("no output within 400 cycles of the RATE write");
      return;
    end
    core_cycles(2);
    check_switch_timing(to_b);
  endtask

  task automatic switch_rate(input logic to_b, input int first, input int wait_by, input bit write_first);
    switch_start(to_b, write_first);
    switch_finish(to_b, first, wait_by);
  endtask

  // Switch timing at the ports. An idle crossing raises the RATE write's request at the AHB
  // edge after its address phase, and the write lands at the fourth old-clock edge after
  // that (W). By the switch table of the clocking specification, W+3 is the last edge of the
  // old source, N0 the third new-clock edge after it, and SWITCH_DONE is set at N11. The
  // core registers irq one edge later, and the AHB side passes it through two flip-flops.
  // Working back from the rise of irq therefore places SWITCH_DONE within one AHB period,
  // and N11 must lie in that range. An edge at the same instant as the edge that samples
  // it may count either way, which widens the range by one.
  task automatic check_switch_timing(input logic to_b);
    int old_clock;
    int new_clock;
    realtime request;
    realtime landed;
    realtime last_old;
    realtime first_new;
    realtime sampled_low;
    realtime sampled_high;
    realtime taken;
    int earliest;
    int latest;
    int ties;
    int taken_edge;
    int resume_edge;
    int cycles;
    old_clock = to_b ? CLOCK_A : CLOCK_B;
    new_clock = to_b ? CLOCK_B : CLOCK_A;
    request = edge_near(CLOCK_H, switch_address, 1);
    landed = request < 0 ? -1.0 : edge_near(old_clock, request, 4);
    last_old = landed < 0 ? -1.0 : edge_near(old_clock, landed, 3);
    first_new = last_old < 0 ? -1.0 : edge_near(new_clock, last_old, 3);
    sampled_high = irq_rise_time < 0 ? -1.0 : edge_near(CLOCK_H, irq_rise_time, -1);
    sampled_low = irq_rise_time < 0 ? -1.0 : edge_near(CLOCK_H, irq_rise_time, -2);
    if (irq_rise_time < 0) begin
      fail("irq did not rise for SWITCH_DONE");
      return;
    end
    if (switch_address < 0 || first_new < 0 || sampled_low < 0) begin
      fail("the edges of the switch are no longer kept");
      return;
    end

    ties = 0;
    if (edge_at(old_clock, request))
      ties++;
    if (edge_at(new_clock, last_old))
      ties++;
    if (edge_at(new_clock, sampled_high))
      ties++;
    earliest = edges_between(new_clock, first_new, sampled_low - 2 * SAME_INSTANT);
    latest = edges_between(new_clock, first_new, sampled_high - 2 * SAME_INSTANT) - 1 + ties;

    // the first valid group, and the output it brings back
    taken = edge_near(new_clock, u_converter.first_time, 1);
    taken_edge = edges_between(new_clock, first_new, taken);
    resume_edge = edges_between(new_clock, first_new, u_ddc.rise_time);
    cycles = u_ddc.rise_edge - u_converter.first_edge - model_latency;
    $display("switch to mode %s: SWITCH_DONE set %0d to %0d edges after the first new-clock edge, first valid group taken at edge %0d, dout_valid launched high at edge %0d, LATENCY + %0d cycles after it",
             to_b ? "B" : "A", earliest, latest, taken_edge, resume_edge, cycles);
    if (ties > 0)
      $display("  %0d edges came at the instant of the edge that samples them", ties);
    if (SWITCH_DONE_EDGE < earliest || SWITCH_DONE_EDGE > latest)
      fail($sformatf("SWITCH_DONE set %0d to %0d edges after the first new-clock edge, not %0d",
                     earliest, latest, SWITCH_DONE_EDGE));
    if (cycles != 3)
      fail($sformatf("dout_valid rose LATENCY + %0d cycles after the first valid group, not LATENCY + 3", cycles));
    if (taken_edge - SWITCH_DONE_EDGE > FIRST_GROUP_LIMIT)
      fail($sformatf("the converter's first valid group came %0d edges after SWITCH_DONE, over %0d",
                     taken_edge - SWITCH_DONE_EDGE, FIRST_GROUP_LIMIT));
    if (resume_edge > RESUME_LIMIT)
      fail($sformatf("output resumed at new-clock edge %0d, over %0d", resume_edge, RESUME_LIMIT));
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_ahb.errors + u_ddc.errors;
    $display("%s: %0d groups compared, %0d AHB faults, %0d output faults, %0d other faults",
             test, u_ddc.compared, u_ahb.errors, u_ddc.errors, errors);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d faults", test, total);
    $finish;
  endtask

  // Sustained traffic in mode A with nonzero weights and the background loop running
  // on hold, compared group by group. The steady window gives the throughput and the
  // activity for power.
  task automatic test_workload();
    header_t header;
    realtime start_time;
    real samples;
    read_header("workload", header);
    write_bank(SKEW_A, header.skew);
    check_weights(header.weight, "the workload skews");

    stream_case("workload", header, 0);
    expect_case("workload", header);
    u_ddc.restart_latency_search();
    settle(200, "after reset");

    // steady window, with host traffic and then the background chain on hold, so that
    // the weights stay as written
    u_ddc.window_cycles = 0;
    u_ddc.window_valid = 0;
    u_ddc.window_on = 1'b1;
    start_time = $realtime;
    write_twiddle();
    u_ahb.write(BLOCKS, 1);
    u_ahb.write(CTRL, LOOP_EN | HOLD);
    core_cycles(3000);
    u_ddc.window_on = 1'b0;

    samples = 4.0 * u_ddc.window_valid / u_ddc.window_cycles;
    $display("FIGURE samples_per_cycle %.3f", samples);
    $display("FIGURE latency_cycles %0d", u_ddc.latency);
    $display("FIGURE steady_start_ns %.1f", start_time);
    $display("FIGURE steady_end_ns %.1f", $realtime);
    if (u_ddc.window_cycles < 3000)
      fail($sformatf("the window saw %0d cycles", u_ddc.window_cycles));
    if (samples != 4.0)
      fail($sformatf("%.3f samples a cycle", samples));
    if (u_ddc.latency != header.latency)
      fail($sformatf("latency %0d, the model states %0d", u_ddc.latency, header.latency));
    if (u_ddc.latency > 13)
      fail($sformatf("latency %0d exceeds 13", u_ddc.latency));

    // the chain runs, and holds the skews
    u_ahb.check(STATUS, 32'h4, 32'h4, "STATUS chain busy");
    check_bank(SKEW_A, header.skew, "SKEW_A on hold");
    check_weights(header.weight, "the workload skews on hold");
  endtask

  // Mode B after the software switch sequence, compared with the model's bank B output.
  task automatic test_func_b();
    header_t header;
    real samples;
    logic [15:0] zero [16];
    read_header("func_b", header);
    for (int i = 0; i < 16; i++)
      zero[i] = 16'h0;

    // bank B is stored without a load while mode A runs
    write_bank(SKEW_B, header.skew);
    check_weights(zero, "bank A while bank B is written");

    // mode A with zero weights passes the input through, times 16
    stream_case("func_b", header, 0);
    u_ddc.kind = IDENTITY;
    u_ddc.restart_latency_search();
    settle(200, "in mode A");
    core_cycles(300);

    switch_rate(1'b1, 0, BY_IRQ, 1'b0);
    expect_case("func_b", header);
    u_ddc.restart_latency_search();
    settle(200, "in mode B");
    check_weights(header.weight, "bank B");

    u_ddc.window_cycles = 0;
    u_ddc.window_valid = 0;
    u_ddc.window_on = 1'b1;
    core_cycles(3000);
    u_ddc.window_on = 1'b0;
    samples = 4.0 * u_ddc.window_valid / u_ddc.window_cycles;
    $display("FIGURE latency_cycles %0d", u_ddc.latency);
    if (samples != 4.0)
      fail($sformatf("%.3f samples a cycle in mode B", samples));
    if (u_ddc.latency != header.latency)
      fail($sformatf("latency %0d in mode B, the model states %0d", u_ddc.latency, header.latency));
  endtask

  // Blocks played one at a time in mode A. Each starts at the shift-th clk_a edge after an
  // hclk edge of fixed phase to clk_a, so a write made a fixed number of hclk periods later
  // lands a whole number of core cycles after the block's last group, one cycle sooner for
  // each further shift.
  localparam realtime HCLK_PERIOD = 2.5;

  realtime block_hclk;
  realtime block_last;
  realtime block_write;

  task automatic play_block(input int shift, input int groups);
    do
      @(posedge hclk);
    while ($realtime - edge_near(CLOCK_A, $realtime, -1) > 0.5);
    block_hclk = $realtime;
    core_cycles(shift);
    u_converter.start(0);
    core_cycles(groups);
    u_converter.stop();
    block_last = $realtime;
  endtask

  // a write whose address phase is taken count hclk periods after block_hclk
  task automatic write_after_block(input int count, input logic [13:0] addr, input logic [31:0] value);
    #(block_hclk + HCLK_PERIOD * (count - 1) - 0.1 - $realtime);
    u_ahb.write(addr, value);
    block_write = u_ahb.address_time;
    if (block_write - block_hclk > HCLK_PERIOD * count + 0.01)
      fail($sformatf("write of 0x%04h came %.2f ns late", addr, block_write - block_hclk - HCLK_PERIOD * count));
  endtask

  task automatic wait_estimate(input int count_before, input int limit_cycles, input string what);
    logic [31:0] data;
    int start;
    start = edge_count;
    do
      u_ahb.read(STATUS, data);
    while (data[15:8] == 8'(count_before) && edge_count - start <= limit_cycles);
    if (data[15:8] == 8'(count_before))
      fail($sformatf("no estimate %s within %0d cycles", what, limit_cycles));
    core_cycles(4);
  endtask

  function automatic logic [15:0] clamp_skew(input int value);
    return 16'(value > SKEW_CLAMP ? SKEW_CLAMP : (value < -SKEW_CLAMP ? -SKEW_CLAMP : value));
  endfunction

  // One raw block of the tone case, whose estimate steps SKEW_A about 11,544 cycles after
  // the block's last group (the FFT's 10,322 cycles, 1,216 to the estimate, two to the step
  // and the capture path). A write whose address phase comes 4,723 hclk periods after
  // block_hclk lands close to the step at offset 0, and each offset moves the block one
  // cycle sooner against the write.
  localparam int UPDATE_HCLK = 4723;
  localparam int SHIFT_MIDDLE = 16;

  // A change that the bank takes at edge E starts the weight calculation at E+1. Its done
  // comes at start+4, +5 or +7 for 2, 3 or 4 terms, and meets a change taken one edge later.
  localparam int CALC_EDGES = 2 + (TERMS == 2 ? 4 : (TERMS == 3 ? 5 : 7));

  task automatic update_block(input int offset, input logic [13:0] addr, input logic [31:0] value,
                              input bit with_write);
    if (SHIFT_MIDDLE - offset < 1 || SHIFT_MIDDLE - offset > 2 * SHIFT_MIDDLE) begin
      fail($sformatf("offset %0d is out of reach", offset));
      return;
    end
    play_block(SHIFT_MIDDLE - offset, 256);

    // the converter moves to the new clock before RATE_B is written
    if (addr == RATE)
      use_b = value[0];
    if (with_write)
      write_after_block(UPDATE_HCLK, addr, value);
  endtask

  task automatic set_up_update_blocks(input header_t header);
    u_ahb.write(CTRL, 32'h0);
    u_converter.stop();
    u_ddc.kind = NONE;
    u_ddc.strict = 1'b0;
    u_converter.load({CASES, "tone_a.in.hex"}, header.groups);
    u_ahb.write(BLOCKS, 32'd1);
    u_ahb.write(GAIN, 32'd2);
    u_ahb.write(REF_BIN, header.tone);
    write_bank(SKEW_A, header.skew);
    check_weights(header.weight, "the tone case's bank");
    u_ahb.write(IRQ_STATUS, 32'h1F);
    u_ahb.write(CTRL, LOOP_EN | CAPTURE_RAW | REF_MANUAL);
  endtask

  // Gaps in adc_valid: outputs whose filter span meets a gap are invalid and zero.
  // The loop runs on hold meanwhile. No run of the case holds 256 valid groups, so every
  // capture block meets a gap and restarts, and no set can end; a set would end about
  // 11,100 cycles after the first block started.
  task automatic test_gaps();
    header_t header;
    int start;
    read_header("gaps", header);
    write_bank(SKEW_A, header.skew);
    check_weights(header.weight, "the gap case skews");
    stream_case("gaps", header, 0);
    expect_case("gaps", header);
    u_ddc.restart_latency_search();
    u_ahb.write(BLOCKS, 32'd1);
    u_ahb.write(CTRL, LOOP_EN | HOLD);
    start = edge_count;
    settle(400, "with gaps");
    core_cycles(3 * header.groups);
    if (u_ddc.latency != header.latency)
      fail($sformatf("latency %0d with gaps, the model states %0d", u_ddc.latency, header.latency));

    core_cycles(start + 12000 - edge_count);
    u_ahb.check(IRQ_STATUS, SET_DONE, 32'h0, "SET_DONE from blocks that all meet a gap");
    test_exponent_set();
    check_update_collisions();
    check_stale_pass();
  endtask

  // Two whole blocks in one set on raw capture, each a run of 256 valid groups after an
  // invalid one. The FFT exponent of the second is one above that of the first, so the
  // second raises the set's scale and the first block's words are halved twice. The set
  // ends with the second block, and AVG_POW, AVG_EVEN and AVG_ODD must equal the model's,
  // bin for bin, with the reference on the header's tone bin.
  task automatic test_exponent_set();
    header_t header;
    logic [31:0] power [0:511];
    logic [31:0] complex_words [0:1023];
    logic [31:0] data;
    string region;
    string part;
    int at_edge;
    int differing;
    for (int j = 0; j < 512; j++)
      power[j] = 'x;
    for (int i = 0; i < 1024; i++)
      complex_words[i] = 'x;
    $readmemh({CASES, "exponent.pow.hex"}, power);
    $readmemh({CASES, "exponent.cpx.hex"}, complex_words);
    if ($isunknown(power[0]) || $isunknown(power[511]) ||
        $isunknown(complex_words[0]) || $isunknown(complex_words[1023])) begin
      $display("BENCH FAIL %s: expected words of case exponent unreadable", test);
      $finish;
    end
    read_header("exponent", header);

    u_ahb.write(CTRL, 32'h0);
    u_converter.stop();
    write_twiddle();
    u_ahb.write(BLOCKS, 32'd2);
    u_ahb.write(REF_BIN, header.tone);
    u_ahb.write(IRQ_STATUS, 32'h1F);
    u_ahb.write(IRQ_ENABLE, SET_DONE);
    u_ahb.write(CTRL, LOOP_EN | CAPTURE_RAW | REF_MANUAL | HOLD);
    stream_case("exponent", header, 0);
    u_ddc.kind = VALIDITY;
    core_cycles(2 * 257 + 16);
    u_converter.stop();

    // block ready at about 260 and 520, each FFT 10,322 cycles, each averager pass about 530
    next_set(30000, at_edge);
    differing = 0;
    for (int j = 0; j < 512; j++) begin
      u_ahb.read(AVG_POW + 14'(4 * j), data);
      if (data !== power[j]) begin
        differing++;
        if (differing <= 4)
          fail($sformatf("AVG_POW of bin %0d is 0x%08h, the model gives 0x%08h", j, data, power[j]));
      end
    end
    $display("exponent set: %0d of 512 AVG_POW words differ from the model", differing);
    if (differing > 0)
      fail($sformatf("%0d AVG_POW words of the two-block set differ from the model", differing));

    // AVG_ODD follows AVG_EVEN, so word i of the file is at AVG_EVEN + 4i
    differing = 0;
    for (int i = 0; i < 1024; i++) begin
      u_ahb.read(AVG_EVEN + 14'(4 * i), data);
      if (data !== complex_words[i]) begin
        differing++;
        region = i < 512 ? "AVG_EVEN" : "AVG_ODD";
        part = i % 2 == 1 ? "imaginary" : "real";
        if (differing <= 4)
          fail($sformatf("%s %s part of bin %0d is 0x%08h, the model gives 0x%08h", region, part,
                         2 * ((i % 512) / 2) + i / 512, data, complex_words[i]));
      end
    end
    $display("exponent set: %0d of 1024 AVG_EVEN and AVG_ODD words differ from the model", differing);
    if (differing > 0)
      fail($sformatf("%0d AVG_EVEN and AVG_ODD words of the two-block set differ from the model", differing));
    u_ahb.write(CTRL, 32'h0);
  endtask

  // One update with a write of value to SKEW_A0 at offset, loaded at the next block start.
  // The write lands before the step, which adds to it, or with the step or after it, and
  // stands. The other channels take the step.
  task automatic update_with_write(input int offset, input logic [15:0] value, input int step [4],
                                   output bit wins);
    logic [15:0] earlier [4];
    logic [15:0] bank [4];
    int count;
    int waited;
    read_bank(SKEW_A, earlier);
    u_ahb.write(IRQ_STATUS, LOAD_DONE);
    estimates_made(count);
    update_block(offset, SKEW_A, {16'h0, value}, 1'b1);
    wait_estimate(count, 13000, "from a raw block");
    read_bank(SKEW_A, bank);
    wins = bank[0] == value;
    $display("update collisions: offset %0d, write address phase %.2f cycles after the last group, SKEW_A0 %0d, %0s",
             offset, block_write - block_last, $signed(bank[0]), wins ? "the write stands" : "stepped");
    if (!wins && bank[0] != clamp_skew($signed(value) + step[0]))
      fail($sformatf("SKEW_A0 reads %0d after a write of %0d and a step of %0d", $signed(bank[0]),
                     $signed(value), step[0]));
    for (int k = 1; k < 4; k++)
      if (bank[k] != clamp_skew($signed(earlier[k]) + step[k]))
        fail($sformatf("SKEW_A%0d reads %0d, stepped from %0d by %0d", k, $signed(bank[k]),
                       $signed(earlier[k]), step[k]));

    play_block(1, 8);
    wait_status(LOAD_DONE, 300, $sformatf("LOAD_DONE at the block start after offset %0d", offset), waited);
    check_bank_weights(bank, $sformatf("the bank after a write at offset %0d", offset));
  endtask

  // A skew write and the loop's own update of SKEW_A, each landing as the weight calculation
  // of the other ends. Raw blocks of the tone case all give the same estimate, so the loop
  // steps the bank by the same amount each time, and a first block without a write gives
  // that step. The write is then moved a cycle at a time to find the first offset at which
  // it lands in the cycle of the step, and is made again CALC_EDGES cycles later and
  // CALC_EDGES cycles sooner. Each update must load at the next block start, with both
  // changes in the bank, and loads must go on afterwards.
  task automatic check_update_collisions();
    header_t header;
    logic [15:0] bank [4];
    int step [4];
    int offset;
    int last_before;
    int first_win;
    int count;
    int waited;
    bit wins;
    read_header("tone_a", header);
    check_model_weights();
    set_up_update_blocks(header);

    estimates_made(count);
    update_block(0, SKEW_A, 32'h0, 1'b0);
    wait_estimate(count, 13000, "from a raw block");
    read_bank(SKEW_A, bank);
    for (int k = 0; k < 4; k++)
      step[k] = $signed(bank[k]) - $signed(header.skew[k]);
    $display("update collisions: the loop steps SKEW_A by %0d %0d %0d %0d", step[0], step[1], step[2], step[3]);
    if (step[0] == 0)
      fail("the loop's update left SKEW_A0 as it was");
    check_weights(header.weight, "an update waiting for a block start");
    u_ahb.check(IRQ_STATUS, LOAD_DONE, 32'h0, "LOAD_DONE before the block start");
    play_block(1, 8);
    wait_status(LOAD_DONE, 300, "LOAD_DONE at the block start after an update", waited);
    check_bank_weights(bank, "the stepped bank");

    // the first offset at which the write lands with the step
    offset = 0;
    last_before = -100;
    first_win = 100;
    for (int i = 0; i < 8 && first_win != last_before + 1; i++) begin
      update_with_write(offset, 16'(-20000 + 1000 * i), step, wins);
      if (wins) begin
        first_win = offset < first_win ? offset : first_win;
        offset--;
      end else begin
        last_before = offset > last_before ? offset : last_before;
        offset++;
      end
    end
    if (first_win != last_before + 1) begin
      fail("no offset found at which a skew write lands with the loop's step");
      return;
    end

    // the write as the update's calculation ends, and the update as the write's ends
    update_with_write(first_win + CALC_EDGES, 16'd9000, step, wins);
    if (!wins)
      fail($sformatf("the write at offset %0d did not stand", first_win + CALC_EDGES));
    update_with_write(first_win - CALC_EDGES, 16'd9500, step, wins);
    if (wins)
      fail($sformatf("the write at offset %0d was not stepped", first_win - CALC_EDGES));

    // later loads
    u_ahb.write(CTRL, 32'h0);
    u_ahb.write(IRQ_STATUS, LOAD_DONE);
    write_bank(SKEW_A, header.skew);
    check_weights(header.weight, "a write with LOOP_EN clear after the collisions");
    u_ahb.check(IRQ_STATUS, LOAD_DONE, LOAD_DONE, "LOAD_DONE after a write with LOOP_EN clear");
  endtask

  // A block that turns stale while the averager passes over its bins must end its set
  // without SET_DONE or an estimate. Raw blocks of the tone case run on hold, so the loop
  // loads nothing itself, and a first one gives D, the cycles from its last group to irq
  // for SET_DONE. The pass takes about 521 cycles and ends a few cycles before SET_DONE, so
  // a skew write during the next block's FFT, loaded at a block start D - 260 cycles after
  // that block's last group, lands in its middle. An averager read must then still wait
  // for the pass, and a clean block afterwards must again take D.
  localparam int PASS_MIDDLE = 260;
  localparam int STALE_WAIT = 1000;

  // a core access behind another waits at most 7 + 2 hclk periods
  localparam int CORE_WAITS = 9;

  task automatic check_stale_pass();
    header_t header;
    int block_edge;
    int start_edge;
    int done_cycles;
    int clean_cycles;
    int count;
    int after;
    logic [31:0] data;
    read_header("tone_a", header);
    set_up_update_blocks(header);
    u_ahb.write(CTRL, LOOP_EN | CAPTURE_RAW | REF_MANUAL | HOLD);
    u_ahb.write(IRQ_ENABLE, SET_DONE);

    // reference block
    estimates_made(count);
    play_block(1, 256);
    wait_irq(13000, "SET_DONE of a raw block", done_cycles);
    u_ahb.write(IRQ_STATUS, SET_DONE);
    wait_estimate(count, 2000, "from a raw block on hold");
    estimates_made(count);

    // load during the pass
    play_block(1, 256);
    block_edge = edge_count;
    core_cycles(2000);
    u_ahb.write(SKEW_A, 32'd3000);
    u_ahb.check(IRQ_STATUS, LOAD_DONE, 32'h0, "LOAD_DONE after a skew write with no block start");
    core_cycles(block_edge + done_cycles - PASS_MIDDLE - edge_count);
    play_block(1, 8);
    start_edge = edge_count - 8;
    u_ahb.check(IRQ_STATUS, LOAD_DONE, LOAD_DONE, "LOAD_DONE at a block start during the pass");
    u_ahb.read(AVG_POW, data);
    $display("stale pass: D is %0d cycles, the run that starts a block began %0d cycles after the last group, and a read then waited %0d hclk periods",
             done_cycles, start_edge - block_edge, u_ahb.last_waits);
    if (u_ahb.last_waits <= CORE_WAITS)
      fail($sformatf("a read after the block start waited %0d hclk periods, so the pass had ended", u_ahb.last_waits));
    core_cycles(block_edge + done_cycles + STALE_WAIT - edge_count);
    u_ahb.check(IRQ_STATUS, SET_DONE, 32'h0, "SET_DONE from a block that turned stale during the pass");
    estimates_made(after);
    if (after != count)
      fail($sformatf("%0d estimates from a block that turned stale during the pass", after - count));
    u_ahb.write(IRQ_STATUS, SET_DONE);
    count = after;

    // clean block
    play_block(1, 256);
    wait_irq(13000, "SET_DONE of a raw block after the stale one", clean_cycles);
    $display("stale pass: the clean block after it gave SET_DONE %0d cycles after its last group", clean_cycles);
    if (clean_cycles < done_cycles - 3 || clean_cycles > done_cycles + 3)
      fail($sformatf("SET_DONE %0d cycles after the last group of a clean block, not %0d", clean_cycles, done_cycles));
    u_ahb.write(IRQ_STATUS, SET_DONE);
    wait_estimate(count, 2000, "from a clean block after the stale one");
    u_ahb.write(CTRL, 32'h0);
  endtask

  // identity traffic: random full-scale groups with every weight zero
  task automatic identity_traffic(input header_t header, input string what);
    u_ddc.span_before = header.span_before;
    u_ddc.span_after = header.span_after;
    u_converter.fill_random(1024);
    u_converter.start(0);
    u_ddc.kind = IDENTITY;
    u_ddc.restart_latency_search();
    settle(200, what);
  endtask

  // back to identity checking once zero weights are in force again
  task automatic resume_identity();
    core_cycles(64);
    u_ddc.kind = IDENTITY;
    u_ddc.strict = 1'b1;
  endtask

  task automatic check_reset_values(input bit with_gain);
    logic [15:0] zero [16];
    for (int i = 0; i < 16; i++)
      zero[i] = 16'h0;
    u_ahb.check(ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    u_ahb.check(CORE_STATE, 32'h1, 32'h0, "CORE_STATE");
    u_ahb.check(CTRL, 32'hF, 32'h0, "CTRL");
    u_ahb.check(RATE, 32'h7, 32'h0, "RATE");
    u_ahb.check(BLOCKS, 32'h7F, 32'd4, "BLOCKS");
    if (with_gain)
      u_ahb.check(GAIN, 32'h7, 32'd2, "GAIN");
    u_ahb.check(REF_BIN, 32'h1FF, 32'h0, "REF_BIN");
    u_ahb.check(MARGIN, 32'h1F, 32'd10, "MARGIN");
    u_ahb.check(STATUS, 32'hFF07, 32'h0, "STATUS");
    u_ahb.check(IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS");
    u_ahb.check(IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE");
    u_ahb.check(REF_USED, 32'h800001FF, 32'h0, "REF_USED");
    for (int i = 0; i < 8; i++) begin
      u_ahb.check(TONE_BIN + 14'(8 * i), 32'h1FF, 32'h0, "TONE_BIN of an empty list");
      u_ahb.check(TONE_POW + 14'(8 * i), 32'hFFFFFFFF, 32'h0, "TONE_POW of an empty list");
    end
    check_bank(SKEW_A, zero[0:3], "SKEW_A");
    check_bank(SKEW_B, zero[0:3], "SKEW_B");
    check_weights(zero, "reset");
  endtask

  task automatic check_read_write(input logic [13:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                  input string name);
    u_ahb.write(addr, value);
    u_ahb.check(addr, mask, value, name);
  endtask

  task automatic check_read_only(input logic [13:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] first;
    u_ahb.read(addr, first);
    u_ahb.write(addr, ~first);
    u_ahb.check(addr, mask, first, {name, " after a write"});
  endtask

  task automatic wait_irq_level(input logic level, input string what);
    int count;
    count = 0;
    while (irq !== level && count < 8) begin
      @(posedge hclk);
      count++;
    end
    #0.3;
    if (irq !== level)
      fail($sformatf("irq not %0d %s", level, what));
  endtask

  // Register map: reset values, every read-write field, read-only fields, W1C, ERROR
  // responses, back-to-back transfers, the twiddle table against LOOP_EN, irq level, and
  // skew writes waiting for a block start when LOOP_EN is cleared.
  task automatic test_registers();
    header_t header;
    header_t mixed;
    header_t single;
    header_t clamp;
    logic [31:0] data;
    logic [31:0] table_before [5];
    logic [31:0] average [4];
    logic [13:0] unmapped [12];
    logic [15:0] zero [16];
    int waited;
    for (int i = 0; i < 16; i++)
      zero[i] = 16'h0;
    read_header("workload", header);
    read_header("regs_mixed", mixed);
    read_header("regs_clamp", clamp);
    read_header("regs_single", single);

    identity_traffic(header, "with zero weights");
    $display("FIGURE latency_cycles %0d", u_ddc.latency);
    if (u_ddc.latency != header.latency)
      fail($sformatf("latency %0d with zero weights, the model states %0d", u_ddc.latency, header.latency));
    check_reset_values(1'b1);

    // read-write fields
    check_read_write(CTRL, 32'hF, CAPTURE_RAW | REF_MANUAL | HOLD, "CTRL");
    check_read_write(CTRL, 32'hF, REF_MANUAL, "CTRL");
    check_read_write(CTRL, 32'hF, 32'h0, "CTRL");
    check_read_write(BLOCKS, 32'h7F, 32'd0, "BLOCKS");
    check_read_write(BLOCKS, 32'h7F, 32'd64, "BLOCKS");
    check_read_write(BLOCKS, 32'h7F, 32'd37, "BLOCKS");
    check_read_write(BLOCKS, 32'h7F, 32'd4, "BLOCKS");
    check_read_write(GAIN, 32'h7, 32'd7, "GAIN");
    check_read_write(GAIN, 32'h7, 32'd5, "GAIN");
    check_read_write(GAIN, 32'h7, 32'd2, "GAIN");
    check_read_write(REF_BIN, 32'h1FF, 32'h1FF, "REF_BIN");
    check_read_write(REF_BIN, 32'h1FF, 32'h0AA, "REF_BIN");
    check_read_write(REF_BIN, 32'h1FF, 32'h0, "REF_BIN");
    check_read_write(MARGIN, 32'h1F, 32'h1F, "MARGIN");
    check_read_write(MARGIN, 32'h1F, 32'h05, "MARGIN");
    check_read_write(MARGIN, 32'h1F, 32'd10, "MARGIN");
    check_read_write(IRQ_ENABLE, 32'h1F, 32'h15, "IRQ_ENABLE");
    check_read_write(IRQ_ENABLE, 32'h1F, 32'h0A, "IRQ_ENABLE");
    check_read_write(IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE");

    // read-only fields ignore writes
    u_ahb.write(RATE, 32'h6);
    u_ahb.check(RATE, 32'h7, 32'h0, "RATE after a write of its read-only bits");
    check_read_only(ID, 32'hFFFFFFFF, "ID");
    check_read_only(CORE_STATE, 32'h1, "CORE_STATE");
    check_read_only(STATUS, 32'hFF0F, "STATUS");
    check_read_only(REF_USED, 32'h800001FF, "REF_USED");
    check_read_only(TONE_BIN, 32'h1FF, "TONE_BIN0");
    check_read_only(TONE_POW + 14'h38, 32'hFFFFFFFF, "TONE_POW7");
    check_read_only(WEIGHT + 14'h14, 32'hFFFF, "WEIGHT 1,1");
    check_weights(zero, "writes to WEIGHT");

    // skew registers load weights at once while LOOP_EN is clear, and report the load
    u_ddc.kind = NONE;
    u_ddc.strict = 1'b0;
    u_ahb.check(IRQ_STATUS, LOAD_DONE, 32'h0, "LOAD_DONE before any load");
    u_ahb.check(STATUS, 32'h8, 32'h0, "STATUS bit 3 before any load");
    write_bank(SKEW_A, mixed.skew);
    check_bank(SKEW_A, mixed.skew, "SKEW_A");
    check_weights(mixed.weight, "the mixed skews");
    u_ahb.check(IRQ_STATUS, LOAD_DONE, LOAD_DONE, "LOAD_DONE after a skew write");
    u_ahb.check(STATUS, 32'h8, 32'h8, "STATUS bit 3 after a skew write");
    for (int k = 0; k < 4; k++)
      u_ahb.write(SKEW_A + 14'(4 * k), k % 2 ? 32'h8000 : 32'h7FFF);
    check_bank(SKEW_A, clamp.skew, "SKEW_A beyond the clamp");
    check_weights(clamp.weight, "the clamped skews");

    // bank B is stored and loads nothing in mode A
    write_bank(SKEW_B, mixed.skew);
    check_bank(SKEW_B, mixed.skew, "SKEW_B");
    check_weights(clamp.weight, "bank A after a write of bank B");
    for (int k = 0; k < 4; k++) begin
      u_ahb.write(SKEW_A + 14'(4 * k), 32'h0);
      u_ahb.write(SKEW_B + 14'(4 * k), 32'h0);
    end
    resume_identity();

    // twiddle table, and its refusal while LOOP_EN is set
    for (int i = 0; i < 5; i++) begin
      logic [13:0] address;
      address = TWIDDLE + 14'(i < 4 ? 4 * i : 4 * 255);
      table_before[i] = {16'(i * 4097 + 3), 16'(16'hA5C3 ^ (i * 771))};
      u_ahb.write(address, table_before[i]);
    end
    for (int i = 0; i < 5; i++)
      u_ahb.check(TWIDDLE + 14'(i < 4 ? 4 * i : 4 * 255), 32'hFFFFFFFF, table_before[i], "TWIDDLE");
    u_ahb.write(CTRL, LOOP_EN);
    u_ahb.check(STATUS, 32'h4, 32'h4, "STATUS chain busy with LOOP_EN");
    u_ahb.expect_error(1'b0, TWIDDLE, 3'd2, 32'h0);
    u_ahb.expect_error(1'b1, TWIDDLE + 14'h4, 3'd2, 32'h12345678);
    u_ahb.expect_error(1'b1, TWIDDLE + 14'h3FC, 3'd2, 32'h0);

    // With LOOP_EN set a skew write of the mode in use loads at the next block start. The
    // first two blocks start at once, and the third when the FFT has read the first, about
    // 1,300 cycles after LOOP_EN.
    u_ddc.kind = NONE;
    u_ddc.strict = 1'b0;
    core_cycles(200);
    u_ahb.write(IRQ_STATUS, LOAD_DONE);
    u_ahb.write(SKEW_A, {16'h0, single.skew[0]});
    check_weights(zero, "a skew write waiting for a block start");
    wait_status(LOAD_DONE, 3000, "LOAD_DONE at the block start", waited);
    check_weights(single.weight, "a skew write after a block start");
    core_cycles(200);
    u_ahb.write(CTRL, 32'h0);
    u_ahb.check(STATUS, 32'h4, 32'h0, "STATUS chain busy after LOOP_EN is cleared");
    u_ahb.check(IRQ_STATUS, INTERRUPTED, 32'h0, "INTERRUPTED after LOOP_EN is cleared");
    for (int i = 0; i < 5; i++)
      u_ahb.check(TWIDDLE + 14'(i < 4 ? 4 * i : 4 * 255), 32'hFFFFFFFF, table_before[i],
                  "TWIDDLE after refused writes");
    u_ahb.write(SKEW_A, 32'h0);
    check_weights(zero, "SKEW_A0 cleared");
    resume_identity();

    // averager SRAMs read, and ignore writes
    u_ahb.read(AVG_POW, average[0]);
    u_ahb.read(AVG_POW + 14'h7FC, average[1]);
    u_ahb.read(AVG_EVEN + 14'h4, average[2]);
    u_ahb.read(AVG_ODD + 14'h7F8, average[3]);
    u_ahb.write(AVG_POW, ~average[0]);
    u_ahb.write(AVG_EVEN + 14'h4, ~average[2]);
    u_ahb.check(AVG_POW, 32'hFFFFFFFF, average[0], "AVG_POW after a write");
    u_ahb.check(AVG_EVEN + 14'h4, 32'hFFFFFFFF, average[2], "AVG_EVEN after a write");

    // unmapped addresses and other sizes
    unmapped = '{14'h0008, 14'h000C, 14'h0028, 14'h002C, 14'h00E0, 14'h0100,
                 14'h0FFC, 14'h1400, 14'h1FFC, 14'h3800, 14'h3C00, 14'h3FFC};
    foreach (unmapped[i]) begin
      u_ahb.expect_error(1'b0, unmapped[i], 3'd2, 32'h0);
      u_ahb.expect_error(1'b1, unmapped[i], 3'd2, 32'hFFFFFFFF);
    end
    u_ahb.expect_error(1'b0, ID, 3'd0, 32'h0);
    u_ahb.expect_error(1'b0, CTRL, 3'd1, 32'h0);
    u_ahb.expect_error(1'b1, GAIN, 3'd1, 32'd6);
    u_ahb.expect_error(1'b1, GAIN, 3'd0, 32'd6);
    u_ahb.expect_error(1'b1, GAIN, 3'd3, 32'd6);
    u_ahb.check(GAIN, 32'h7, 32'd2, "GAIN after refused writes");

    // back-to-back transfers are served in order
    begin
      logic        write [8] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
      logic [13:0] address [8] = '{GAIN, GAIN, MARGIN, MARGIN, ID, 14'h0008, CORE_STATE, GAIN};
      logic [31:0] value [8] = '{32'd5, 32'h0, 32'd7, 32'h0, 32'h0, 32'h0, 32'h0, 32'd2};
      logic [31:0] expected [8] = '{32'h0, 32'd5, 32'h0, 32'd7, ID_VALUE, 32'h0, 32'h0, 32'h0};
      logic        refused [8] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      for (int i = 0; i < 8; i++) begin
        u_ahb.seq_write[i] = write[i];
        u_ahb.seq_addr[i] = address[i];
        u_ahb.seq_size[i] = 3'd2;
        u_ahb.seq_wdata[i] = value[i];
      end
      u_ahb.issue(8);
      for (int i = 0; i < 8; i++) begin
        if (u_ahb.seq_error[i] !== refused[i])
          fail($sformatf("back-to-back transfer %0d: ERROR is %b", i, u_ahb.seq_error[i]));
        else if (!write[i] && !refused[i] && u_ahb.seq_rdata[i] !== expected[i])
          fail($sformatf("back-to-back read %0d of 0x%04h: 0x%08h, expected 0x%08h", i, address[i],
                         u_ahb.seq_rdata[i], expected[i]));
      end
      u_ahb.check(MARGIN, 32'h1F, 32'd7, "MARGIN after back-to-back writes");
      u_ahb.write(MARGIN, 32'd10);
    end

    // SWITCH_DONE with an idle chain, W1C and the irq level; the switch's own load is
    // not the loop's and clears STATUS bit 3
    u_ahb.write(IRQ_STATUS, 32'h1F);
    u_ahb.check(IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after W1C of every bit");
    switch_rate(1'b1, 0, BY_STATUS, 1'b1);
    u_ahb.check(IRQ_STATUS, 32'h1F, SWITCH_DONE, "IRQ_STATUS after a switch with an idle chain");
    u_ahb.check(STATUS, 32'h8, 32'h0, "STATUS bit 3 after a switch");
    wait_irq_level(1'b0, "with IRQ_ENABLE clear");
    u_ahb.write(IRQ_ENABLE, SWITCH_DONE);
    wait_irq_level(1'b1, "once SWITCH_DONE is enabled");
    u_ahb.write(IRQ_STATUS, 32'h0);
    u_ahb.write(IRQ_STATUS, SET_DONE | INTERRUPTED | REF_LOST);
    u_ahb.check(IRQ_STATUS, SWITCH_DONE, SWITCH_DONE, "IRQ_STATUS after writes of zero and of clear bits");
    wait_irq_level(1'b1, "after writes that clear nothing");
    u_ahb.write(IRQ_STATUS, SWITCH_DONE);
    u_ahb.check(IRQ_STATUS, 32'h1F, 32'h0, "IRQ_STATUS after W1C");
    wait_irq_level(1'b0, "after W1C");
    u_ahb.write(IRQ_ENABLE, 32'h1B);
    wait_irq_level(1'b0, "with SWITCH_DONE clear and the rest enabled");

    // A RATE_B written during a switch starts a second one. The converter drops adc_valid,
    // moves to clk_a for the first switch and back to clk_b for the second.
    u_ahb.write(IRQ_ENABLE, 32'h0);
    u_converter.stop();
    core_cycles(32);
    use_b = 1'b0;
    for (int i = 0; i < 2; i++) begin
      u_ahb.seq_write[i] = 1'b1;
      u_ahb.seq_addr[i] = RATE;
      u_ahb.seq_size[i] = 3'd2;
      u_ahb.seq_wdata[i] = i;
    end
    u_ahb.issue(2);
    use_b = 1'b1;
    wait_status(SWITCH_DONE, 4000, "SWITCH_DONE after two RATE writes", waited);
    waited = 0;
    do begin
      u_ahb.read(RATE, data);
      waited++;
    end while (data[2:0] !== 3'b011 && waited < 200);
    if (data[2:0] !== 3'b011)
      fail($sformatf("RATE reads 0x%0h after a write of RATE_B during a switch", data[2:0]));

    // and the stream resumes in mode B
    u_converter.start(0);
    u_ddc.kind = IDENTITY;
    settle(400, "after the second switch");
    core_cycles(200);

    // Skew writes waiting for a block start are loaded once LOOP_EN is cleared. The
    // converter is stopped, so no block starts.
    u_converter.stop();
    u_ddc.kind = NONE;
    u_ddc.strict = 1'b0;
    core_cycles(32);
    u_ahb.write(IRQ_STATUS, LOAD_DONE);
    u_ahb.check(STATUS, 32'h8, 32'h0, "STATUS bit 3 after the second switch");
    u_ahb.write(CTRL, LOOP_EN | CAPTURE_RAW | HOLD);
    write_bank(SKEW_B, mixed.skew);
    check_weights(zero, "skew writes waiting for a block start");
    u_ahb.check(IRQ_STATUS, LOAD_DONE, 32'h0, "LOAD_DONE with skew writes waiting for a block start");
    u_ahb.write(CTRL, 32'h0);
    check_weights(mixed.weight, "skew writes once LOOP_EN is cleared");
    u_ahb.check(IRQ_STATUS, LOAD_DONE, LOAD_DONE, "LOAD_DONE once LOOP_EN is cleared after skew writes");
    u_ahb.check(STATUS, 32'h8, 32'h8, "STATUS bit 3 once LOOP_EN is cleared after skew writes");
  endtask

  // Core reset alone in mid-traffic: quiet outputs, ERROR on core registers, then reset
  // values, the twiddle table kept, and a sample and an access right after the release.
  // Then resets in mode B at several phases of clk_b, each bringing the core back to A.
  task automatic test_core_reset();
    header_t header;
    logic [31:0] pattern [8];
    logic [31:0] data;
    logic error;
    int release_edge;
    int first_taken;
    realtime phases [4] = '{0.05, 0.37, 0.71, 1.12};
    read_header("workload", header);

    // settings away from their reset values
    for (int i = 0; i < 8; i++) begin
      pattern[i] = {16'(i * 8191 + 5), 16'(i * 517 + 9)};
      u_ahb.write(TWIDDLE + 14'(4 * i), pattern[i]);
    end
    u_ahb.write(CTRL, CAPTURE_RAW | REF_MANUAL | HOLD);
    u_ahb.write(BLOCKS, 32'd9);
    u_ahb.write(GAIN, 32'd5);
    u_ahb.write(REF_BIN, 32'h123);
    u_ahb.write(MARGIN, 32'd3);
    write_bank(SKEW_B, header.skew);
    u_ahb.write(IRQ_ENABLE, 32'h1F);

    // SWITCH_DONE raises irq
    u_converter.fill_random(1024);
    u_converter.start(0);
    switch_rate(1'b1, 0, BY_RATE, 1'b0);
    switch_rate(1'b0, 0, BY_IRQ, 1'b1);
    wait_irq_level(1'b1, "after SWITCH_DONE");

    // traffic against the model
    write_bank(SKEW_A, header.skew);
    stream_case("workload", header, 0);
    expect_case("workload", header);
    u_ddc.restart_latency_search();
    settle(200, "before the core reset");
    core_cycles(300);

    // reset in mid-traffic, while a core read waits for its answer
    u_ahb.seq_waits[0] = 0;
    fork
      begin
        u_ahb.access(1'b0, GAIN, 3'd2, 32'h0, data, error);
        if (error !== 1'b1)
          fail("a core read waiting when the core reset fell was not refused");
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        while (u_ahb.seq_waits[0] < 1)
          @(negedge hclk);
        @(posedge clk_a);
        #0.37;
        core_rst_n = 1'b0;
        u_ddc.kind = NONE;
        u_ddc.strict = 1'b0;
        repeat (4) @(posedge hclk);
        #0.3;
        if (irq !== 1'b0)
          fail("irq still high four AHB clocks into the core reset");
      end
    join
    u_ddc.quiet = 1'b1;
    u_ahb.check(CORE_STATE, 32'h1, 32'h1, "CORE_STATE in reset");
    u_ahb.check(ID, 32'hFFFFFFFF, ID_VALUE, "ID in reset");
    u_ahb.expect_error(1'b0, CTRL, 3'd2, 32'h0);
    u_ahb.expect_error(1'b1, GAIN, 3'd2, 32'd7);
    u_ahb.expect_error(1'b0, RATE, 3'd2, 32'h0);
    u_ahb.expect_error(1'b0, IRQ_STATUS, 3'd2, 32'h0);
    u_ahb.expect_error(1'b0, SKEW_A, 3'd2, 32'h0);
    u_ahb.expect_error(1'b1, SKEW_B, 3'd2, 32'h0);
    u_ahb.expect_error(1'b0, TWIDDLE, 3'd2, 32'h0);
    u_ahb.expect_error(1'b1, TWIDDLE + 14'h8, 3'd2, 32'h0);
    u_ahb.expect_error(1'b0, AVG_POW, 3'd2, 32'h0);
    u_ahb.check(CORE_STATE, 32'h1, 32'h1, "CORE_STATE in reset");
    if (irq !== 1'b0)
      fail("irq high in the core reset");

    // release, with an access in the first AHB cycle after it
    @(posedge hclk);
    #0.2;
    core_rst_n = 1'b1;
    release_edge = edge_count;
    u_ahb.access(1'b1, GAIN, 3'd2, 32'd6, data, error, 1'b1);
    u_ddc.quiet = 1'b0;
    wait_core_out_of_reset(200);
    u_ahb.check(GAIN, 32'h7, error ? 32'd2 : 32'd6,
                error ? "GAIN after a refused write at the release" : "GAIN after a write at the release");
    check_reset_values(1'b0);
    for (int i = 0; i < 8; i++)
      u_ahb.check(TWIDDLE + 14'(4 * i), 32'hFFFFFFFF, pattern[i], "TWIDDLE kept over the core reset");
    if (irq !== 1'b0)
      fail("irq high after the core reset");

    // the first group taken after the release
    u_ddc.kind = IDENTITY;
    settle(200, "after the core reset");
    // the synchroniser releases at the second clk_a edge after the rise, so the group
    // driven in the cycle after that edge is the first one taken
    first_taken = u_ddc.rise_edge - u_ddc.latency - u_ddc.span_before - release_edge;
    if (first_taken != 2)
      fail($sformatf("the first group taken was driven %0d cycles after the release, not 2", first_taken));
    core_cycles(300);

    // resets in mode B bring the core back to clk_a
    u_converter.fill_random(1024);
    foreach (phases[i]) begin
      switch_rate(1'b1, 0, i % 3, i % 2);
      u_ddc.kind = IDENTITY;
      settle(300, "in mode B");
      core_cycles(100);
      @(posedge clk_b);
      #(phases[i]);
      core_rst_n = 1'b0;
      u_ddc.kind = NONE;
      u_ddc.strict = 1'b0;
      use_b = 1'b0;
      repeat (2) @(posedge clk_a);
      u_ddc.quiet = 1'b1;
      repeat (20) @(posedge clk_a);
      #0.13;
      core_rst_n = 1'b1;
      u_ddc.quiet = 1'b0;
      wait_core_out_of_reset(200);
      u_ahb.check(RATE, 32'h7, 32'h0, "RATE after a core reset in mode B");
      if (i == 0)
        for (int j = 0; j < 8; j++)
          u_ahb.check(TWIDDLE + 14'(4 * j), 32'hFFFFFFFF, pattern[j], "TWIDDLE kept over a core reset in mode B");
      u_ddc.kind = IDENTITY;
      settle(300, "after a core reset in mode B");
      core_cycles(100);
    end

    // a core reset in the middle of a switch leaves the core in mode A
    u_ddc.kind = NONE;
    u_ddc.strict = 1'b0;
    u_converter.stop();
    core_cycles(32);
    use_b = 1'b1;
    u_ahb.write(RATE, 32'h1);
    core_cycles(1);
    core_rst_n = 1'b0;
    use_b = 1'b0;

    // A step of clk_b may still be driving for 0.2 ns after the move, so the stream
    // starts only once clk_a has stepped.
    repeat (2) @(posedge clk_a);
    u_converter.start(0);
    u_ddc.quiet = 1'b1;
    repeat (20) @(posedge clk_a);
    #0.29;
    core_rst_n = 1'b1;
    u_ddc.quiet = 1'b0;
    wait_core_out_of_reset(200);
    u_ahb.check(RATE, 32'h7, 32'h0, "RATE after a core reset during a switch");
    u_ddc.kind = IDENTITY;
    settle(300, "after a core reset during a switch");
    core_cycles(100);
  endtask

  // hresetn is a synchronous input, so it changes just after a rising edge of hclk
  task automatic pulse_hresetn_in_transfer(input logic write, input logic [13:0] addr, input logic [31:0] value,
                                           input int waits, input int length, input string what);
    logic [31:0] data;
    logic error;
    u_ahb.seq_waits[0] = 0;
    fork
      u_ahb.access(write, addr, 3'd2, value, data, error);
      begin
        @(posedge hclk);
        @(posedge hclk);
        while (u_ahb.seq_waits[0] < waits)
          @(posedge hclk);
        #0.4;
        hresetn = 1'b0;
      end
    join
    if (!u_ahb.aborted)
      fail($sformatf("the %s completed before hresetn fell; the case did not happen", what));
    repeat (2) @(posedge hclk);
    #0.3;
    if (irq !== 1'b0)
      fail($sformatf("irq high during hresetn, after the %s", what));
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("hreadyout %b, hresp %b during hresetn", hreadyout, hresp));
    repeat (length) @(posedge hclk);
  endtask

  // GAIN written or read, then at once a pipelined write whose data phase waits while the
  // crossing ends the first access. hresetn is low at one hclk edge, the given number of
  // cycles into that data phase, and the write must still complete in the core.
  task automatic reset_behind_access(input logic first_write, input logic [31:0] gain, input logic [13:0] addr,
                                     input logic [31:0] mask, input logic [31:0] value, input int cycles);
    string what;
    what = $sformatf("a write of 0x%04h behind a GAIN %0s, hresetn %0d cycles into its data phase", addr,
                     first_write ? "write" : "read", cycles);
    u_ahb.seq_write[0] = first_write;
    u_ahb.seq_addr[0] = GAIN;
    u_ahb.seq_size[0] = 3'd2;
    u_ahb.seq_wdata[0] = gain;
    u_ahb.seq_write[1] = 1'b1;
    u_ahb.seq_addr[1] = addr;
    u_ahb.seq_size[1] = 3'd2;
    u_ahb.seq_wdata[1] = value;
    u_ahb.seq_waits[1] = -1;
    host_cycles(4);
    fork
      u_ahb.issue(2);
      begin
        wait (u_ahb.seq_waits[1] >= 0);
        repeat (cycles)
          @(posedge hclk);
        #0.4;
        if (hreadyout !== 1'b0)
          fail({"hreadyout high at the reset edge, so the case did not happen, for ", what});
        hresetn = 1'b0;
        @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
      end
    join
    if (!u_ahb.aborted)
      fail({"the sequence was not cut by hresetn for ", what});
    u_ahb.check(addr, mask, value, what);
    if (first_write)
      u_ahb.check(GAIN, 32'h7, gain, {"GAIN before ", what});
  endtask

  // A write of GAIN in flight when hresetn falls, a write of REF_BIN at once after the
  // release, waiting behind it, and hresetn low again while it waits. Both must complete.
  task automatic reset_twice(input logic [31:0] gain, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    u_ahb.seq_waits[0] = 0;
    fork
      u_ahb.access(1'b1, GAIN, 3'd2, gain, data, error);
      begin
        @(posedge hclk);
        @(posedge hclk);
        while (u_ahb.seq_waits[0] < 1)
          @(posedge hclk);
        #0.4;
        hresetn = 1'b0;
      end
    join
    if (!u_ahb.aborted)
      fail("the GAIN write completed before hresetn fell");
    #0.2;
    hresetn = 1'b1;
    u_ahb.seq_waits[0] = -1;
    fork
      u_ahb.access(1'b1, REF_BIN, 3'd2, value, data, error, 1'b1);
      begin
        wait (u_ahb.seq_waits[0] >= 0);
        #0.2;
        if (hreadyout !== 1'b0)
          fail("the REF_BIN write did not wait behind the GAIN write");
        hresetn = 1'b0;
        @(posedge hclk);
        #0.2;
        hresetn = 1'b1;
      end
    join
    if (!u_ahb.aborted)
      fail("the REF_BIN write completed before hresetn fell again");
    u_ahb.check(GAIN, 32'h7, gain, "GAIN written across the first hresetn");
    u_ahb.check(REF_BIN, 32'h1FF, value, "REF_BIN written behind it across the second hresetn");
  endtask

  task automatic resets_behind_accesses(input bit again);
    reset_behind_access(1'b1, again ? 32'd4 : 32'd1, REF_BIN, 32'h1FF, again ? 32'h0D2 : 32'h043, 0);
    reset_behind_access(1'b0, 32'd0, MARGIN, 32'h1F, again ? 32'd17 : 32'd11, 1);
    reset_behind_access(1'b1, again ? 32'd7 : 32'd6, BLOCKS, 32'h7F, again ? 32'd23 : 32'd5, 2);
    reset_behind_access(1'b0, 32'd0, REF_BIN, 32'h1FF, again ? 32'h15A : 32'h1A5, 3);
    reset_twice(again ? 32'd0 : 32'd3, again ? 32'h0E1 : 32'h0C7);
  endtask

  // AHB reset alone in mode B under load: the core and its stream go on, core writes in
  // flight complete, a read in flight is dropped, and a read in the first cycle after the
  // release is served. In both modes, core writes waiting behind another access complete.
  task automatic test_ahb_reset();
    header_t header;
    header_t mixed;
    logic [31:0] data;
    logic error;
    read_header("func_b", header);
    read_header("regs_mixed", mixed);

    resets_behind_accesses(1'b0);
    write_bank(SKEW_B, header.skew);
    u_ahb.write(GAIN, 32'd5);
    u_ahb.write(MARGIN, 32'd4);
    u_ahb.write(IRQ_ENABLE, SWITCH_DONE);
    stream_case("func_b", header, 0);
    switch_rate(1'b1, 0, BY_IRQ, 1'b1);
    expect_case("func_b", header);
    u_ddc.restart_latency_search();
    settle(300, "in mode B");
    wait_irq_level(1'b1, "after SWITCH_DONE");
    core_cycles(100);

    // a write to the idle bank with hresetn falling in its first data cycle
    pulse_hresetn_in_transfer(1'b1, SKEW_A + 14'h8, {16'h0, mixed.skew[2]}, 0, 6, "write in its first data cycle");

    // a read in the first cycle after the release
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    u_ahb.access(1'b0, RATE, 3'd2, 32'h0, data, error, 1'b1);
    if (error !== 1'b0 || data[2:0] !== 3'b011)
      fail($sformatf("RATE read in the first cycle after hresetn: ERROR %b, 0x%0h", error, data[2:0]));
    wait_irq_level(1'b1, "after hresetn");

    // a write waiting for the core
    pulse_hresetn_in_transfer(1'b1, SKEW_A + 14'hC, {16'h0, mixed.skew[3]}, 2, 10, "write in wait states");
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;

    // nothing in the core changed but the writes in flight
    u_ahb.check(SKEW_A + 14'h8, 32'hFFFFFFFF, {16'h0, mixed.skew[2]}, "SKEW_A2 written across hresetn");
    u_ahb.check(SKEW_A + 14'hC, 32'hFFFFFFFF, {16'h0, mixed.skew[3]}, "SKEW_A3 written across hresetn");
    u_ahb.check(SKEW_A, 32'hFFFFFFFF, 32'h0, "SKEW_A0 across hresetn");
    check_bank(SKEW_B, header.skew, "SKEW_B across hresetn");
    check_weights(header.weight, "bank B across hresetn");
    u_ahb.check(RATE, 32'h7, 32'h3, "RATE across hresetn");
    u_ahb.check(GAIN, 32'h7, 32'd5, "GAIN across hresetn");
    u_ahb.check(MARGIN, 32'h1F, 32'd4, "MARGIN across hresetn");
    u_ahb.check(IRQ_ENABLE, 32'h1F, SWITCH_DONE, "IRQ_ENABLE across hresetn");
    u_ahb.check(STATUS, 32'h3, 32'h1, "STATUS across hresetn");

    // a read in flight is dropped, under a longer reset
    pulse_hresetn_in_transfer(1'b0, SKEW_B, 32'h0, 1, 40, "read");
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    u_ahb.check(RATE, 32'h7, 32'h3, "RATE after the third hresetn");
    check_bank(SKEW_B, header.skew, "SKEW_B after the third hresetn");
    resets_behind_accesses(1'b1);
    core_cycles(300);
  endtask

  task automatic estimates_made(output int count);
    logic [31:0] data;
    u_ahb.read(STATUS, data);
    count = data[15:8];
  endtask

  // waits for SET_DONE through irq, which must be enabled for it alone, and clears it
  task automatic next_set(input int limit_cycles, output int at_edge);
    int waited;
    wait_irq(limit_cycles, "SET_DONE", waited);
    at_edge = edge_count;
    u_ahb.write(IRQ_STATUS, SET_DONE);
  endtask

  task automatic check_list(input header_t header, input int second, input string what);
    logic [31:0] data;
    int first_count;
    int second_count;
    int near_count;
    u_ahb.check(TONE_BIN, 32'h1FF, header.tone, {"TONE_BIN0 ", what});
    first_count = 0;
    second_count = 0;
    near_count = 0;
    for (int i = 0; i < 8; i++) begin
      u_ahb.read(TONE_BIN + 14'(8 * i), data);
      if (data[8:0] == header.tone)
        first_count++;
      if (data[8:0] == second)
        second_count++;
      if (data[8:0] == header.tone - 1 || data[8:0] == header.tone + 1 ||
          data[8:0] == second - 1 || data[8:0] == second + 1)
        near_count++;
    end
    if (first_count != 1 || second_count != 1 || near_count != 0) begin
      fail($sformatf("the list %s holds bin %0d %0d times, bin %0d %0d times and %0d neighbours",
                     what, header.tone, first_count, second, second_count, near_count));
      for (int i = 0; i < 8; i++) begin
        u_ahb.read(TONE_BIN + 14'(8 * i), data);
        $display("  entry %0d: bin %0d", i, data[8:0]);
      end
    end
  endtask

  // Calibration loop: a tone between bins with alternating skews applied by the converter,
  // one block per estimate and the largest gain, mu = 1/2. A first set with its manual
  // reference in a guard band must hold the skew and raise REF_LOST. Closed, each update
  // then halves the remaining skew, and the second one shows that blocks captured before
  // the first load were skipped, since an estimate from them would step to the full skew.
  // On raw capture the third sees the whole applied skew again. The second and third
  // updates take the reference from the newest list, which must again be the tone, so
  // neither may raise REF_LOST.
  task automatic test_calibration();
    header_t header;
    logic [15:0] bank [4];
    logic [15:0] zero [4];
    real goal [4] = '{0.5, 0.75, 1.25, 0.0};
    int at_edge;
    int waited;
    int count;
    for (int k = 0; k < 4; k++)
      zero[k] = 16'h0;
    read_header("tone_a", header);
    write_twiddle();
    stream_case("tone_a", header, 0);
    u_ddc.kind = VALIDITY;
    u_ddc.latency = header.latency;
    settle(200, "with the tone");

    u_ahb.write(BLOCKS, 32'd1);
    u_ahb.write(GAIN, 32'd0);
    u_ahb.write(REF_BIN, 32'd128);
    u_ahb.write(IRQ_ENABLE, SET_DONE);
    u_ahb.write(CTRL, LOOP_EN | REF_MANUAL);

    // the list is complete 516 cycles after SET_DONE, and a rejected estimate 169 later
    next_set(40000, at_edge);
    u_ahb.write(REF_BIN, header.tone);
    core_cycles(800);
    check_list(header, 300, "of the first set");
    u_ahb.check(IRQ_STATUS, REF_LOST | LOAD_DONE, REF_LOST, "REF_LOST with a reference in a guard band");
    u_ahb.check(REF_USED, 32'h800001FF, 32'd128, "REF_USED of a set without an estimate");
    check_bank(SKEW_A, zero, "SKEW_A after a lost reference");
    estimates_made(count);
    if (count != 0)
      fail($sformatf("%0d estimates from a reference in a guard band", count));
    u_ahb.write(IRQ_STATUS, REF_LOST);

    for (int update = 0; update < 3; update++) begin
      if (update == 1)
        u_ahb.write(CTRL, LOOP_EN);
      if (update == 2)
        u_ahb.write(CTRL, LOOP_EN | CAPTURE_RAW);
      u_ahb.write(IRQ_STATUS, LOAD_DONE);
      wait_status(LOAD_DONE, 60000, "LOAD_DONE", waited);
      read_bank(SKEW_A, bank);
      $display("calibration: update %0d, SKEW_A %0d %0d %0d %0d, applied %0d %0d %0d %0d", update + 1,
               $signed(bank[0]), $signed(bank[1]), $signed(bank[2]), $signed(bank[3]),
               $signed(header.applied[0]), $signed(header.applied[1]),
               $signed(header.applied[2]), $signed(header.applied[3]));
      for (int k = 0; k < 4; k++) begin
        real share;
        share = real'($signed(bank[k])) / real'($signed(header.applied[k]));
        if (share < goal[update] - 0.1 || share > goal[update] + 0.1)
          fail($sformatf("SKEW_A%0d at %.2f of the applied skew after update %0d, expected %.2f", k, share,
                         update + 1, goal[update]));
      end
      u_ahb.check(IRQ_STATUS, REF_LOST, 32'h0, $sformatf("REF_LOST by update %0d", update + 1));
    end
    estimates_made(count);
    if (count != 3)
      fail($sformatf("%0d estimates made for three loads", count));
    u_ahb.check(REF_USED, 32'h800001FF, 32'h80000000 | header.tone, "REF_USED");
    check_reference_and_sets();
  endtask

  // Reference choice and a set of several blocks, on hold. The six strongest tones of the
  // case lie above the band of every TERMS, so the second set must take the seventh list
  // entry, a weaker tone, as its reference. A set of 20 blocks then scales each block's
  // power by 2^-5 (L = 5) and gives no SET_DONE after its first block, whose pass ends
  // about 11,100 cycles after LOOP_EN and the second's about 10,800 cycles later.
  task automatic check_reference_and_sets();
    header_t header;
    logic [15:0] zero [4];
    logic [31:0] one_block;
    logic [31:0] data;
    int at_edge;
    int start;
    real share;
    for (int k = 0; k < 4; k++)
      zero[k] = 16'h0;
    read_header("tone_pick", header);
    u_ahb.write(CTRL, 32'h0);
    write_bank(SKEW_A, zero);
    stream_case("tone_pick", header, 0);
    expect_case("tone_pick", header);
    u_ddc.restart_latency_search();
    settle(300, "with the tones above the band");

    u_ahb.write(BLOCKS, 32'd1);
    u_ahb.write(MARGIN, 32'd0);
    u_ahb.write(IRQ_STATUS, 32'h1F);
    u_ahb.write(CTRL, LOOP_EN | HOLD);
    next_set(40000, at_edge);
    next_set(40000, at_edge);
    core_cycles(800);
    u_ahb.check(TONE_BIN, 32'h1FF, 32'd450, "TONE_BIN0 with the tones above the band");
    u_ahb.check(TONE_BIN + 14'(8 * 6), 32'h1FF, header.tone, "TONE_BIN6 with the tones above the band");
    u_ahb.check(REF_USED, 32'h800001FF, 32'h80000000 | header.tone, "REF_USED with six tones above the band");
    u_ahb.read(AVG_POW + 14'(4 * 450), one_block);

    u_ahb.write(CTRL, 32'h0);
    u_ahb.write(BLOCKS, 32'd20);
    u_ahb.write(IRQ_STATUS, 32'h1F);
    u_ahb.write(CTRL, LOOP_EN | HOLD);
    start = edge_count;
    core_cycles(start + 15000 - edge_count);
    u_ahb.check(IRQ_STATUS, SET_DONE, 32'h0, "SET_DONE after the first block of twenty");
    u_ahb.read(AVG_POW + 14'(4 * 450), data);
    share = 32.0 * real'(data) / real'(one_block);
    $display("sets: bin 450 power %0d of one block, %0d in a set of 20 after its first block", one_block, data);
    if (one_block == 0 || share < 0.9 || share > 1.1)
      fail($sformatf("the first block of a set of 20 adds %.3f of its power / 32", share));
  endtask

  // Brings the background chain of the mode in use to the named stage and returns when the
  // switch is due to start. Its RATE_B write lands 70 to 90 cycles later. A stage whose
  // timing must repeat runs the chain on HOLD, so that no load makes blocks stale.
  task automatic reach(input string stage);
    int first;
    int second;
    int period;
    int count;
    logic [31:0] data;
    u_ahb.write(CTRL, stage == "averager" || stage == "estimator" ? LOOP_EN | HOLD : LOOP_EN);
    case (stage)
      "capture":
        core_cycles(20);
      "fft":
        core_cycles(3000);
      "averager": begin
        next_set(40000, first);
        next_set(40000, second);
        period = second - first;
        $display("switch: sets end %0d cycles apart", period);
        core_cycles(second + period - 300 - edge_count);
      end
      "estimator": begin
        next_set(40000, first);
        next_set(40000, second);
        period = second - first;

        // an averager SRAM read during the next pass waits for its end
        core_cycles(second + period - 400 - edge_count);
        u_ahb.read(AVG_POW + 14'h190, data);
        if (u_ahb.last_waits < 60)
          fail($sformatf("an AVG_POW read during a pass took %0d wait states", u_ahb.last_waits));
        u_ahb.check(AVG_POW + 14'h190, 32'hFFFFFFFF, data, "AVG_POW read again after the pass");

        // the list is done 516 cycles after SET_DONE, and the estimate 169 cycles later
        next_set(40000, first);
        core_cycles(500);
      end
      "load": begin
        next_set(40000, first);
        next_set(40000, second);
        u_ddc.kind = NONE;
        u_ddc.strict = 1'b0;
        u_ahb.write(IRQ_STATUS, LOAD_DONE);
        estimates_made(count);
        do begin
          u_ahb.read(STATUS, data);
        end while (data[15:8] == count && edge_count < second + 4000);
        if (data[15:8] == count)
          fail("no estimate from the second set");
      end
      default:
        fail($sformatf("no stage named %s", stage));
    endcase
  endtask

  // Rate switch under load from the named stage of the background chain. The new mode
  // plays another tone, so its first estimate must name a reference from its own list.
  task automatic test_switch(input logic from_b);
    header_t old_case;
    header_t new_case;
    string old_name;
    string new_name;
    logic [15:0] old_bank [4];
    logic [15:0] bank [4];
    logic [31:0] data;
    int estimates_before;
    int estimates_after;
    int done_edge;
    int set_edge;
    int waited;
    old_name = from_b ? "tone_b" : "tone_a";
    new_name = from_b ? "tone_a" : "tone_b";
    read_header(old_name, old_case);
    read_header(new_name, new_case);

    write_twiddle();
    u_ahb.write(BLOCKS, 32'd1);
    u_ahb.write(IRQ_ENABLE, SET_DONE);
    write_bank(from_b ? SKEW_B : SKEW_A, old_case.skew);
    write_bank(from_b ? SKEW_A : SKEW_B, new_case.skew);

    stream_case(old_name, old_case, 0);
    if (from_b)
      switch_rate(1'b1, 0, BY_RATE, 1'b0);
    expect_case(old_name, old_case);
    u_ddc.restart_latency_search();
    settle(300, "before the switch");
    u_ahb.write(IRQ_STATUS, 32'h1F);

    reach(place);
    estimates_made(estimates_before);

    // the switch, with the loop let off hold once RATE_B is written; the new mode plays
    // its own tone
    switch_start(!from_b, from_b);
    u_ahb.write(CTRL, LOOP_EN);
    u_ddc.span_before = new_case.span_before;
    u_ddc.span_after = new_case.span_after;
    u_converter.load({CASES, new_name, ".in.hex"}, new_case.groups);
    switch_finish(!from_b, 0, BY_STATUS);
    done_edge = switch_seen_edge;
    // The drop of adc_valid restarts a block being captured before RATE_B is written, and
    // that block is not counted, so a switch with only capture running sets no INTERRUPTED.
    u_ahb.read(IRQ_STATUS, data);
    if (place == "capture" && data[3])
      fail("INTERRUPTED set by a block that the drop of adc_valid had restarted before the switch");
    if (place != "capture" && !data[3])
      fail($sformatf("INTERRUPTED clear after a switch during the %s stage", place));
    if (place == "load" && data[1])
      fail("LOAD_DONE set: the pending load was not discarded, or landed before the switch");
    if (place == "averager" && data[0])
      fail("SET_DONE set: the averager pass ended before the switch, or was not discarded");
    estimates_made(estimates_after);
    if (place == "estimator" && estimates_after != estimates_before)
      fail("an estimate was made across the switch");
    u_ahb.check(RATE, 32'h7, {29'h0, 1'b0, !from_b, !from_b}, "RATE after the switch");
    u_ahb.write(IRQ_STATUS, 32'h1F);
    read_bank(from_b ? SKEW_B : SKEW_A, old_bank);

    // output has resumed with the new bank's weights
    expect_case(new_name, new_case);
    u_ddc.latency = new_case.latency;
    core_cycles(64);
    u_ddc.strict = 1'b1;
    check_bank(from_b ? SKEW_A : SKEW_B, new_case.skew, "new bank after the switch");
    check_weights(new_case.weight, "the new bank after the switch");

    // the first set in the new mode is captured wholly after the switch and only lists
    next_set(40000, set_edge);
    if (set_edge - done_edge < 256 + 10240)
      fail($sformatf("a set ended %0d cycles after the switch, too soon to be the new mode's",
                     set_edge - done_edge));
    estimates_made(estimates_after);
    if (estimates_after != estimates_before)
      fail("an estimate came from the first set of the new mode");
    check_bank(from_b ? SKEW_A : SKEW_B, new_case.skew, "new bank after its first set");
    check_weights(new_case.weight, "the new bank after its first set");

    // The second set estimates from the new mode's own tone, and loads. Two runs, one in
    // each direction, follow it, to keep the others short.
    if (place != "capture" && place != "fft") begin
      check_bank(from_b ? SKEW_B : SKEW_A, old_bank, "old bank after the new mode's first set");
      if (place == "load")
        check_switch_at_update();
      return;
    end
    next_set(40000, set_edge);
    u_ddc.kind = NONE;
    u_ddc.strict = 1'b0;
    do begin
      u_ahb.read(STATUS, data);
    end while (data[15:8] == estimates_after && edge_count < set_edge + 4000);
    if (data[15:8] == estimates_after)
      fail("no estimate from the second set of the new mode");
    u_ahb.check(REF_USED, 32'h800001FF, 32'h80000000 | new_case.tone, "REF_USED in the new mode");
    wait_status(LOAD_DONE, 4000, "LOAD_DONE in the new mode", waited);
    read_bank(from_b ? SKEW_A : SKEW_B, bank);
    if (bank == new_case.skew)
      fail("the new mode's first estimate left its bank as it was");
    check_bank(from_b ? SKEW_B : SKEW_A, old_bank, "old bank after the new mode's load");
    u_ddc.kind = VALIDITY;
    core_cycles(100);
  endtask

  // switches with adc_valid low and no timing checks
  task automatic end_quiet_switch(input string what);
    int waited;
    wait_status(SWITCH_DONE, 2000, {"SWITCH_DONE ", what}, waited);
    u_ahb.write(IRQ_STATUS, 32'h1F);
  endtask

  task automatic quiet_switch(input logic to_b, input string what);
    u_converter.stop();
    core_cycles(8);
    use_b = to_b;
    u_ahb.write(RATE, {31'h0, to_b});
    end_quiet_switch(what);
  endtask

  // One raw block with RATE_B written at offset, then a switch back to mode A. Every switch
  // must load the weights of the new mode's bank.
  task automatic switch_trial(input int offset, input logic [15:0] bank_b [4], inout int step [4],
                              inout bit have_step, output bit stepped);
    logic [15:0] earlier [4];
    logic [15:0] bank [4];
    read_bank(SKEW_A, earlier);
    update_block(offset, RATE, 32'h1, 1'b1);
    end_quiet_switch($sformatf("after RATE_B at offset %0d", offset));
    check_bank_weights(bank_b, $sformatf("bank B after RATE_B at offset %0d", offset));
    read_bank(SKEW_A, bank);
    stepped = bank != earlier;
    $display("switch at the update: offset %0d, RATE write address phase %.2f cycles after the last group, SKEW_A0 %0d, %0s",
             offset, block_write - block_last, $signed(bank[0]), stepped ? "stepped" : "not stepped");
    if (stepped)
      for (int k = 0; k < 4; k++) begin
        if (have_step && bank[k] != clamp_skew($signed(earlier[k]) + step[k]))
          fail($sformatf("SKEW_A%0d reads %0d, stepped from %0d by %0d before", k, $signed(bank[k]),
                         $signed(earlier[k]), step[k]));
        step[k] = $signed(bank[k]) - $signed(earlier[k]);
      end
    have_step |= stepped;

    use_b = 1'b0;
    u_ahb.write(RATE, 32'h0);
    end_quiet_switch($sformatf("back to mode A after offset %0d", offset));
    check_bank_weights(bank, $sformatf("bank A back from RATE_B at offset %0d", offset));
  endtask

  // Rate switches against the loop's own update of SKEW_A. An update stands when the bank
  // takes it by W+2, since the abort at W+1 stops the next. The RATE write is moved a cycle
  // at a time until the first offset at which the update stands is found. One cycle later
  // the bank takes the update at W+1, and its weight calculation ends CALC_EDGES edges on,
  // at W+7, where it meets the change of bank_load at N2 (W+6, taken one edge later). Then,
  // with the loop's load waiting for a block start, clearing LOOP_EN must load the bank.
  task automatic check_switch_at_update();
    header_t header;
    header_t other;
    logic [15:0] earlier [4];
    logic [15:0] bank [4];
    int step [4];
    int offset;
    int last_kept;
    int first_stepped;
    int count;
    bit have_step;
    bit stepped;
    read_header("tone_a", header);
    read_header("regs_mixed", other);
    check_model_weights();
    u_ahb.write(CTRL, 32'h0);
    u_ddc.kind = NONE;
    u_ddc.strict = 1'b0;
    quiet_switch(1'b0, "back to mode A");
    write_bank(SKEW_B, other.skew);
    set_up_update_blocks(header);

    offset = -1;
    last_kept = -100;
    first_stepped = 100;
    have_step = 1'b0;
    for (int i = 0; i < 8 && first_stepped != last_kept + 1; i++) begin
      switch_trial(offset, other.skew, step, have_step, stepped);
      if (stepped) begin
        first_stepped = offset < first_stepped ? offset : first_stepped;
        offset--;
      end else begin
        last_kept = offset > last_kept ? offset : last_kept;
        offset++;
      end
    end
    if (first_stepped != last_kept + 1) begin
      fail("no offset found at which the loop's update stands through a switch");
      return;
    end
    switch_trial(first_stepped + 1, other.skew, step, have_step, stepped);
    if (!stepped)
      fail($sformatf("the update did not stand with RATE_B at offset %0d", first_stepped + 1));

    // a step waiting for a block start when LOOP_EN is cleared
    u_ahb.check(STATUS, 32'h8, 32'h0, "STATUS bit 3 after a switch");
    read_bank(SKEW_A, earlier);
    estimates_made(count);
    play_block(1, 256);
    wait_estimate(count, 13000, "from a raw block");
    read_bank(SKEW_A, bank);
    if (bank == earlier)
      fail("the loop's update left SKEW_A as it was");
    check_bank_weights(earlier, "a step waiting for a block start");
    u_ahb.check(IRQ_STATUS, LOAD_DONE, 32'h0, "LOAD_DONE with a step waiting for a block start");
    u_ahb.write(CTRL, CAPTURE_RAW | REF_MANUAL);
    check_bank_weights(bank, "the stepped bank once LOOP_EN is cleared");
    u_ahb.check(IRQ_STATUS, LOAD_DONE, LOAD_DONE, "LOAD_DONE once LOOP_EN is cleared after a step");
    u_ahb.check(STATUS, 32'h8, 32'h8, "STATUS bit 3 once LOOP_EN is cleared after a step");
  endtask

  initial begin : main
    header_t reference;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("at=%s", place));
    read_header("workload", reference);
    model_latency = reference.latency;
    case (test)
      "workload": deadline = 60us;
      "func_b": deadline = 40us;
      "gaps": deadline = 250us;
      "calibration": deadline = 300us;
      "registers": deadline = 60us;
      "core_reset": deadline = 60us;
      "ahb_reset": deadline = 30us;
      default: deadline = 200us;
    endcase
    apply_reset();
    case (test)
      "workload": test_workload();
      "func_b": test_func_b();
      "gaps": test_gaps();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "calibration": test_calibration();
      "switch_ab": test_switch(1'b0);
      "switch_ba": test_switch(1'b1);
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

  initial begin : watchdog
    #1ns;
    #(deadline);
    $display("BENCH FAIL %s: watchdog expired after %0t ps", test, $time);
    $finish;
  end

endmodule
