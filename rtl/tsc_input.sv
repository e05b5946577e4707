// Sample port registers, valid qualification and flush of the correction path
module tsc_input
  import tsc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            adc_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]    adc_data,
  input  logic                            flush,
  output logic                            group_valid,
  output logic [LANES*SAMPLE_BITS-1:0]    group_data,
  output logic                            raw_valid,
  output logic [LANES*SAMPLE_BITS-1:0]    raw_data
);

  logic                          port_valid;
  logic [LANES*SAMPLE_BITS-1:0]  port_data;
  logic                          flush_seen;

  // port registers, nothing but the reset in front of them
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= adc_valid;
      port_data <= adc_data;
    end
  end

  // A flush also has to drop the group that the port registers took at the
  // flush edge, so it is remembered for one cycle and masks that group here.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= flush;
    end
  end

  assign group_valid = port_valid & ~flush_seen;
  assign group_data = group_valid ? port_data : '0;

  // window position 1, also the raw capture stream
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
      raw_data <= '0;
    end else begin
      raw_valid <= group_valid & ~flush;
      raw_data <= group_data;
    end
  end

endmodule
