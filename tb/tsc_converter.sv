// Converter model: plays a periodic group stream on the clock of the current mode
module tsc_converter (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        use_b,
  output logic        adc_valid,
  output logic [47:0] adc_data,
  output int          edge_count,
  output int          stream_index,
  output int          stream_run,
  output logic        stream_on
);

  localparam int MAX_GROUPS = 4096;

  // input budget is 0.45 ns in mode A and 0.60 ns in mode B
  localparam realtime DRIVE_DELAY = 0.2;

  logic [51:0] stream [0:MAX_GROUPS-1];
  event stepped;
  int groups = 0;
  int position = 0;
  int run = 0;
  logic playing = 1'b0;

  // cycle and edge time of the first group played after a start
  logic fresh = 1'b0;
  int first_edge = -1;
  realtime first_time = -1.0;

  initial begin
    adc_valid = 1'b0;
    adc_data = '0;
    edge_count = 0;
    stream_index = -1;
    stream_run = 0;
    stream_on = 1'b0;
  end

  // one line a group: bit 48 valid, bits 47:0 the four lanes
  task automatic load(input string file, input int count);
    for (int i = 0; i < MAX_GROUPS; i++)
      stream[i] = '0;
    $readmemh(file, stream, 0, count - 1);
    groups = count;
  endtask

  // random full-scale groups, every one valid
  task automatic fill_random(input int count);
    for (int i = 0; i < count; i++)
      stream[i] = {4'h1, 48'($urandom()) << 16 ^ 48'($urandom())};
    groups = count;
  endtask

  // every start begins a new run, so that groups of two runs are never taken as neighbours
  task automatic start(input int first);
    position = first;
    run++;
    playing = 1'b1;
    fresh = 1'b1;
  endtask

  task automatic stop();
    playing = 1'b0;
  endtask

  task automatic step();
    realtime edge_time;
    edge_time = $realtime;
    edge_count++;
    -> stepped;
    #(DRIVE_DELAY);
    if (playing && groups > 0) begin
      if (fresh) begin
        first_edge = edge_count;
        first_time = edge_time;
        fresh = 1'b0;
      end
      adc_valid = stream[position][48];
      // an invalid group carries noise, which must never reach the output
      adc_data = stream[position][48] ? stream[position][47:0] : {$urandom(), 16'($urandom())};
      stream_index = position;
      stream_run = run;
      stream_on = 1'b1;
      position = (position + 1) % groups;
    end else begin
      adc_valid = 1'b0;
      adc_data = {$urandom(), 16'($urandom())};
      stream_index = -1;
      stream_on = 1'b0;
    end
  endtask

  always @(posedge clk_a)
    if (!use_b)
      step();

  always @(posedge clk_b)
    if (use_b)
      step();

endmodule
