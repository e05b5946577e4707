// Term sum, centre sample, rounding and saturation, and the dout port
// registers.  The capture copy is rebuilt from its own delayed sum so that
// the port registers drive nothing but the ports.
module tsc_output
  import tsc_pkg::*;
  import tsc_coeff_pkg::*;
(
  input  logic                                                        clk,
  input  logic                                                        rst,
  input  logic                                                        output_enable,
  input  logic [LANES*SAMPLE_BITS-1:0]                                centre,
  input  logic                                                        centre_valid,
  input  logic [LANES-1:0][TERMS-1:0][product_bits(TERMS)-1:0]        products,
  output logic                                                        dout_valid,
  output logic [LANES*OUT_BITS-1:0]                                   dout_data,
  output logic                                                        corr_valid,
  output logic [LANES*OUT_BITS-1:0]                                   corr_data
);

  localparam int AB = acc_bits(TERMS);
  localparam int DROP = PRODUCT_FRAC - 4;
  localparam logic signed [AB-1:0] ROUNDING = AB'(1) <<< (DROP - 1);

  function automatic logic [OUT_BITS-1:0] saturate(logic signed [AB-1:0] value);
    logic signed [AB-1:0] scaled;
    scaled = value >>> DROP;
    if (scaled > AB'(32767)) begin
      return 16'h7fff;
    end else if (scaled < -AB'(32768)) begin
      return 16'h8000;
    end
    return scaled[OUT_BITS-1:0];
  endfunction

  logic [LANES-1:0][AB-1:0] sum;
  logic [LANES-1:0][AB-1:0] acc;
  logic [LANES-1:0][AB-1:0] held;
  logic                     acc_valid;
  logic                     held_valid;
  logic                     held_enable;
  logic                     send;
  logic                     copy;

  // term sum with the centre sample
  for (genvar k = 0; k < LANES; k++) begin : g_sum
    logic signed [AB-1:0] addend [TERMS+1];
    logic signed [AB-1:0] total;

    assign addend[TERMS] = (AB'($signed(centre[k*SAMPLE_BITS +: SAMPLE_BITS])) <<< PRODUCT_FRAC) + ROUNDING;

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      assign addend[t] = AB'($signed(products[k][t]));
    end

    always_comb begin
      total = addend[TERMS];
      for (int t = 0; t < TERMS; t++) begin
        total = total + addend[t];
      end
    end

    assign sum[k] = total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc <= '0;
    end else begin
      acc_valid <= centre_valid;
      acc <= sum;
    end
  end

  // port registers
  assign send = acc_valid & output_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      dout_valid <= 1'b0;
      dout_data <= '0;
    end else begin
      dout_valid <= send;
      for (int k = 0; k < LANES; k++) begin
        dout_data[k*OUT_BITS +: OUT_BITS] <= send ? saturate($signed(acc[k])) : '0;
      end
    end
  end

  // capture copy, one cycle behind the ports
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_enable <= 1'b0;
      held <= '0;
    end else begin
      held_valid <= acc_valid;
      held_enable <= output_enable;
      held <= acc;
    end
  end

  assign copy = held_valid & held_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_data <= '0;
    end else begin
      corr_valid <= copy;
      for (int k = 0; k < LANES; k++) begin
        corr_data[k*OUT_BITS +: OUT_BITS] <= copy ? saturate($signed(held[k])) : '0;
      end
    end
  end

endmodule
