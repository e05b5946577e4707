// General multiplier of one term output by its channel's weight, with the
// local weight register.  Stage 1 reduces the partial products to two
// carry-save vectors; stage 2 adds them and drops the bits below
// PRODUCT_FRAC.  The partial products follow Baugh-Wooley: each row enters as
// an unsigned field and the sign corrections of all rows sit in one constant.
module tsc_weight_mult
  import tsc_pkg::*;
  import tsc_coeff_pkg::*;
#(
  parameter int TERM = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                weight_load,
  input  logic [WEIGHT_BITS-1:0]              weight_data,
  input  logic [z_bits(0)-1:0]                z,
  output logic [product_bits(TERMS)-1:0]      product
);

  localparam int ZB = z_bits(TERM);
  localparam int DROP = weight_drop(TERM);
  localparam int WB = WEIGHT_BITS - DROP;
  localparam int FULL = ZB + WB;
  localparam int SHIFT = p_shift(TERMS, TERM);
  localparam int ROWS = WB + 1;

  function automatic longint constant_row();
    longint constant;
    constant = 0;
    for (int i = 0; i < WB; i++) begin
      constant = constant - (longint'(1) <<< (ZB - 1 + i));
    end
    return constant + (longint'(1) <<< (WB - 1));
  endfunction

  localparam logic [FULL-1:0] CONSTANT = FULL'(constant_row());

  // only the weight bits that the multiplier uses are held
  logic [WB-1:0] weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight <= '0;
    end else if (weight_load) begin
      weight <= weight_data[WEIGHT_BITS-1:DROP];
    end
  end

  // partial product rows; the top weight bit has negative weight
  logic [ROWS-1:0][FULL-1:0] rows;
  logic [ZB-1:0]             operand;
  logic [ZB-1:0]             top_field;

  assign operand = z[ZB-1:0];
  assign rows[ROWS-1] = CONSTANT;

  for (genvar i = 0; i < WB - 1; i++) begin : g_row
    logic [ZB-1:0] field;
    assign field = {~(weight[i] & operand[ZB-1]), {(ZB - 1){weight[i]}} & operand[ZB-2:0]};
    assign rows[i] = FULL'(field) << i;
  end

  assign top_field = {weight[WB-1] & operand[ZB-1], ~({(ZB - 1){weight[WB-1]}} & operand[ZB-2:0])};
  assign rows[WB-1] = FULL'(top_field) << (WB - 1);

  // stage 1: carry-save tree
  logic [FULL-1:0] sum;
  logic [FULL-1:0] carry;

  tsc_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (FULL)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  logic [FULL-1:0] sum_q;
  logic [FULL-1:0] carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= sum;
      carry_q <= carry;
    end
  end

  // stage 2: final add, drop the bits below PRODUCT_FRAC
  logic [FULL-1:0] full;
  assign full = sum_q + carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= product_bits(TERMS)'($signed(full) >>> SHIFT);
    end
  end

endmodule
