// Capture unit of the background loop.
//
// Writes blocks of 256 consecutive valid groups of corrected output, or of the
// raw input scaled to 16 bits, into the capture buffers in turn. A buffer is
// written only while it is free, and it stays full from block_ready until the
// FFT gives it back with fft_take. A block is tagged stale when any of its
// groups was taken before the weights in force reached the output.
module tsc_capture #(
  parameter int WEIGHT_TO_OUTPUT = tsc_coeff_pkg::WEIGHT_TO_OUTPUT
) (
  input  logic        clk,
  input  logic        rst,

  // settings and chain control
  input  logic        loop_enable,
  input  logic        capture_raw,
  input  logic        chain_abort,
  input  logic        mode,
  output logic        busy,

  // groups from the correction path
  input  logic        corr_valid,
  input  logic [63:0] corr_data,
  input  logic        raw_valid,
  input  logic [47:0] raw_data,
  input  logic        weight_load,

  // block boundary for the loop filter
  output logic        block_start,

  // blocks to the FFT
  output logic        block_ready,
  output logic        block_buffer,
  output logic        block_stale,
  output logic        block_mode,
  input  logic        fft_take,

  // capture read port
  input  logic        cap_rd_en,
  input  logic        cap_rd_buffer,
  input  logic [7:0]  cap_rd_addr,
  output logic [63:0] cap_rd_data
);

  // Groups reach the stage register one cycle after corr_valid, and corr_valid
  // is one cycle behind the output register, hence the two extra cycles.
  localparam int SETTLE = WEIGHT_TO_OUTPUT + 2;
  localparam int SETTLE_BITS = $clog2(SETTLE + 1);

  logic abort;
  assign abort = chain_abort | ~loop_enable;

  // raw samples scaled by 16, as the corrected output with zero weights
  logic [63:0] raw_scaled;

  for (genvar lane = 0; lane < 4; lane++) begin : g_raw
    assign raw_scaled[16*lane +: 16] = {raw_data[12*lane +: 12], 4'd0};
  end

  // input stage
  logic        in_valid;
  logic        in_raw;
  logic [63:0] in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_raw <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= capture_raw ? raw_valid : corr_valid;
      in_raw <= capture_raw;
      in_data <= capture_raw ? raw_scaled : corr_data;
    end
  end

  // cycles until the last loaded weights reach the stage register
  logic [SETTLE_BITS-1:0] settle;
  logic                   clean;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (weight_load) begin
      settle <= SETTLE_BITS'(SETTLE);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  assign clean = settle == '0;

  // block fill
  logic       filling;
  logic [7:0] group;
  logic       fill_buffer;
  logic       take_buffer;
  logic [1:0] full;
  logic       source_raw;
  logic       stale;
  logic       accept;
  logic       start;
  logic       extend;
  logic       complete;
  logic       write;

  assign accept = in_valid & ~abort;
  assign start = ~filling & accept & ~full[fill_buffer];
  assign extend = filling & accept & (in_raw == source_raw);
  assign complete = extend & (group == 8'd255);
  assign write = start | extend;

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= 1'b0;
      group <= '0;
      fill_buffer <= 1'b0;
      take_buffer <= 1'b0;
      full <= '0;
      source_raw <= 1'b0;
      stale <= 1'b0;
      block_mode <= 1'b0;
    end else if (abort) begin
      filling <= 1'b0;
      group <= '0;
      fill_buffer <= 1'b0;
      take_buffer <= 1'b0;
      full <= '0;
    end else begin
      if (start) begin
        filling <= 1'b1;
        group <= 8'd1;
        source_raw <= in_raw;
        stale <= ~clean;
        block_mode <= mode;
      end else if (complete) begin
        filling <= 1'b0;
        group <= '0;
        fill_buffer <= ~fill_buffer;
      end else if (extend) begin
        group <= group + 1'b1;
        stale <= stale | ~clean;
      end else if (filling) begin
        // an invalid group, or a change of source, restarts the block
        filling <= 1'b0;
        group <= '0;
      end

      if (fft_take) begin
        take_buffer <= ~take_buffer;
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (complete && fill_buffer == 1'(buffer)) begin
          full[buffer] <= 1'b1;
        end else if (fft_take && take_buffer == 1'(buffer)) begin
          full[buffer] <= 1'b0;
        end
      end
    end
  end

  // events to the loop filter and the FFT
  always_ff @(posedge clk) begin
    if (rst) begin
      block_start <= 1'b0;
      block_ready <= 1'b0;
      block_buffer <= 1'b0;
      block_stale <= 1'b0;
    end else begin
      block_start <= start;
      block_ready <= complete;
      if (complete) begin
        block_buffer <= fill_buffer;
        block_stale <= stale | ~clean | weight_load;
      end
    end
  end

  assign busy = filling | full[0] | full[1];

  // buffers: the FFT reads only a full buffer, and a full buffer is never written
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_rdata [2];
  logic        read_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_ram
    assign ram_we[buffer] = write & (fill_buffer == 1'(buffer));
    assign ram_ce[buffer] = ram_we[buffer] | (cap_rd_en & (cap_rd_buffer == 1'(buffer)));
    assign ram_addr[buffer] = ram_we[buffer] ? group : cap_rd_addr;
  end

  tsc_sram_256x64 u_cap0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (in_data),
    .rdata (ram_rdata[0])
  );

  tsc_sram_256x64 u_cap1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (in_data),
    .rdata (ram_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_buffer <= 1'b0;
    end else begin
      read_buffer <= cap_rd_buffer;
    end
  end

  assign cap_rd_data = read_buffer ? ram_rdata[1] : ram_rdata[0];

endmodule
