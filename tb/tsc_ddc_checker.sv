// DDC model: samples the corrected stream and compares it with the expected groups
module tsc_ddc_checker (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        use_b,
  input  logic        dout_valid,
  input  logic [63:0] dout_data,
  input  int          edge_count,
  input  int          stream_index,
  input  int          stream_run,
  input  logic        stream_on,
  input  logic        adc_valid,
  input  logic [47:0] adc_data
);

  localparam int MAX_GROUPS = 4096;
  localparam int RING = 64;
  localparam int MAX_LATENCY = 40;

  // what the output is compared with
  localparam int NONE = 0;
  localparam int IDENTITY = 1;
  localparam int MODEL = 2;
  localparam int VALIDITY = 3;

  typedef struct {
    logic        on;
    int          index;
    int          run;
    logic        valid;
    logic [47:0] data;
    int          tick;
  } entry_t;

  entry_t ring [0:RING-1];

  logic [64:0] expected [0:MAX_GROUPS-1];
  int expected_groups = 0;
  int expected_run = -1;

  // settings, set by the test
  bit     enabled = 1'b0;
  int     kind = NONE;
  bit     strict = 1'b0;
  bit     quiet = 1'b0;
  int     span_before = 0;
  int     span_after = 0;
  int     latency = -1;

  // results
  int errors = 0;
  int compared = 0;
  int last_edge = 0;
  int fall_edge = 0;
  int rise_edge = 0;
  realtime rise_time = -1.0;
  logic last_valid = 1'b0;
  bit window_on = 1'b0;
  int window_cycles = 0;
  int window_valid = 0;

  // latency search
  logic [MAX_LATENCY:0] candidates = '1;
  int hits [MAX_LATENCY+1];
  int measured = 0;

  initial
    for (int i = 0; i < RING; i++)
      ring[i] = '{1'b0, -1, 0, 1'b0, 48'h0, -1};

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL ddc: %s at edge %0d, %0t ps", text, last_edge, $time);
  endtask

  // one line a group: bit 64 valid, bits 63:0 the corrected lanes; run is the converter's
  // run that plays the matching input
  task automatic load(input string file, input int count, input int run);
    expected_run = run;
    for (int i = 0; i < MAX_GROUPS; i++)
      expected[i] = '0;
    $readmemh(file, expected, 0, count - 1);
    expected_groups = count;
  endtask

  task automatic restart_latency_search();
    candidates = '1;
    candidates[0] = 1'b0;
    for (int l = 0; l <= MAX_LATENCY; l++)
      hits[l] = 0;
    measured = 0;
    latency = -1;
  endtask

  function automatic logic [63:0] identity(input logic [47:0] group);
    logic [63:0] result;
    for (int k = 0; k < 4; k++)
      result[16*k +: 16] = {group[12*k +: 12], 4'h0};
    return result;
  endfunction

  function automatic entry_t entry_at(input int tick);
    entry_t blank;
    blank = '{1'b0, -1, 0, 1'b0, 48'h0, -1};
    if (tick < 0 || ring[tick % RING].tick != tick)
      return blank;
    return ring[tick % RING];
  endfunction

  // Expected output for the group sampled at one edge: whether it is valid, and its data.
  // A group is valid at the output exactly when every group of its filter span was sent
  // valid, and, against the model, sent in one unbroken run of the periodic stream that
  // the expected groups belong to.
  task automatic expectation(input int tick, output logic allowed, output logic [63:0] data);
    entry_t group;
    logic whole;
    logic unbroken;
    group = entry_at(tick);
    whole = 1'b1;
    unbroken = 1'b1;
    for (int d = -span_before; d <= span_after; d++) begin
      entry_t near;
      near = entry_at(tick + d);
      if (!(near.on && near.valid))
        whole = 1'b0;
      if (!near.on || group.index < 0 || expected_groups == 0 || near.run != expected_run ||
          near.index != (group.index + d + expected_groups) % expected_groups)
        unbroken = 1'b0;
    end
    allowed = 1'b0;
    data = '0;
    case (kind)
      IDENTITY: begin
        allowed = whole;
        data = identity(group.data);
      end
      VALIDITY:
        allowed = whole;
      MODEL:
        if (unbroken) begin
          allowed = expected[group.index][64];
          data = expected[group.index][63:0];
          if (allowed != whole)
            fail($sformatf("the case file marks group %0d %s", group.index, allowed ? "valid" : "invalid"));
        end
      default: ;
    endcase
  endtask

  // A candidate latency falls at its first valid output that it cannot explain, and is
  // taken once it has explained 16 outputs and no other candidate has explained any.
  // Outputs that no candidate can judge yet (their span reaches back before the stream)
  // are skipped.
  task automatic search_latency();
    int judged;
    int explaining;
    int best;
    judged = 0;
    // no output can come before the groups that its span looks ahead to
    for (int l = 0; l <= span_after && l <= MAX_LATENCY; l++)
      candidates[l] = 1'b0;
    for (int l = 1; l <= MAX_LATENCY; l++)
      if (candidates[l]) begin
        logic allowed;
        logic [63:0] data;
        expectation(last_edge - l, allowed, data);
        if (allowed) begin
          judged++;
          if (data === dout_data)
            hits[l]++;
          else
            candidates[l] = 1'b0;
        end
      end
    if (judged == 0)
      return;
    measured++;
    explaining = 0;
    best = 0;
    for (int l = 1; l <= MAX_LATENCY; l++)
      if (candidates[l] && hits[l] > 0) begin
        explaining++;
        best = l;
      end
    if (candidates == '0) begin
      fail("no latency explains the output");
      restart_latency_search();
    end else if (explaining == 1 && hits[best] >= 16) begin
      latency = best;
    end else if (measured >= 200) begin
      fail(explaining == 0 ? "no latency explains the output" : "the output fits more than one latency");
      restart_latency_search();
    end
  endtask

  task automatic sample();
    last_edge = edge_count;
    ring[last_edge % RING] = '{stream_on, stream_index, stream_run, adc_valid, adc_data, last_edge};
    if (!enabled)
      return;

    if ($isunknown({dout_valid, dout_data})) begin
      fail("dout unknown");
      return;
    end
    if (dout_valid !== last_valid) begin
      if (dout_valid) begin
        rise_edge = last_edge;
        rise_time = $realtime;
      end else
        fall_edge = last_edge;
      last_valid = dout_valid;
    end
    if (window_on) begin
      window_cycles++;
      if (dout_valid)
        window_valid++;
    end

    if (!dout_valid && dout_data !== 64'h0)
      fail($sformatf("dout_data 0x%016h while dout_valid is low", dout_data));
    if (quiet && dout_valid)
      fail("dout_valid high while the core is in reset");
    if (kind == NONE)
      return;

    if (latency < 0) begin
      if (dout_valid)
        search_latency();
      return;
    end

    begin
      logic allowed;
      logic [63:0] data;
      expectation(last_edge - latency, allowed, data);
      if (dout_valid) begin
        if (!allowed)
          fail($sformatf("valid output for group %0d, which was not sent or whose filter span was not valid",
                         entry_at(last_edge - latency).index));
        else if (kind != VALIDITY && dout_data !== data)
          fail($sformatf("group %0d reads 0x%016h, expected 0x%016h",
                         entry_at(last_edge - latency).index, dout_data, data));
        else
          compared++;
      end else if (strict && allowed) begin
        fail($sformatf("group %0d missing", entry_at(last_edge - latency).index));
      end
    end
  endtask

  always @(negedge clk_a)
    if (!use_b)
      sample();

  always @(negedge clk_b)
    if (use_b)
      sample();

endmodule
