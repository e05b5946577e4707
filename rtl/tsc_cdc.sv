// Request-acknowledge crossing between the AHB clock and the core clock.
//
// The AHB side holds the address, data and a request level; the core side
// brings the request in through a synchroniser, takes the held words into
// its own flops, serves the access and raises an acknowledge level that
// holds the response until the request falls. The AHB side of the crossing
// is cleared by the core reset (on the AHB clock), never by the AHB reset,
// so a core access already under way completes and its response is dropped.
module tsc_cdc (
  // AHB side
  input  logic        ahb_clk,
  input  logic        ahb_core_rst,
  input  logic        ahb_start,
  input  logic [11:0] ahb_addr,
  input  logic        ahb_write,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_idle,
  output logic        ahb_done,
  output logic        ahb_error,
  output logic [31:0] ahb_rdata,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        acknowledge_ahb;

  logic        request_core;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;

  // request and held words, AHB clock
  always_ff @(posedge ahb_clk) begin
    if (ahb_core_rst) begin
      request <= 1'b0;
      held_addr <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else if (ahb_start) begin
      request <= 1'b1;
      held_addr <= ahb_addr;
      held_write <= ahb_write;
      held_wdata <= ahb_wdata;
    end else if (acknowledge_ahb) begin
      request <= 1'b0;
    end
  end

  tsc_sync u_sync_acknowledge (
    .clk (ahb_clk),
    .rst (ahb_core_rst),
    .d   (acknowledge),
    .q   (acknowledge_ahb)
  );

  assign ahb_idle = ~request & ~acknowledge_ahb;
  assign ahb_done = request & acknowledge_ahb;
  assign ahb_error = response_error;
  assign ahb_rdata = response_rdata;

  // request into the core domain
  tsc_sync u_sync_request (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_core)
  );

  // take the held words, serve, acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      core_req <= 1'b0;
      core_write <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      if (request_core && !core_req && !acknowledge) begin
        core_req <= 1'b1;
        core_write <= held_write;
        core_addr <= held_addr;
        core_wdata <= held_wdata;
      end else if (core_ack) begin
        core_req <= 1'b0;
      end

      if (core_ack) begin
        acknowledge <= 1'b1;
        response_error <= core_error;
        response_rdata <= core_rdata;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

endmodule
