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

  function automatic int tree_count(int operands, int level);
    int count;
    count = operands;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int operands);
    int levels;
    levels = 0;
    while (tree_count(operands, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(ROWS);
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
  logic [FULL-1:0] rows [ROWS];
  logic [ZB-1:0]   operand;
  logic [ZB-1:0]   top_field;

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
  // Every level holds its own arrays, so the simulator sees no level feeding
  // back into the array it came from.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = tree_count(ROWS, l);
    localparam int GROUPS = COUNT / 3;

    logic [FULL-1:0] operands [COUNT];
    logic [FULL-1:0] results [tree_count(ROWS, l + 1)];

    for (genvar r = 0; r < COUNT; r++) begin : g_operand
      if (l == 0) begin : g_leaf
        assign operands[r] = rows[r];
      end else begin : g_inner
        assign operands[r] = g_level[l-1].results[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_compress
      assign results[2*g] = operands[3*g] ^ operands[3*g+1] ^ operands[3*g+2];
      assign results[2*g+1] = ((operands[3*g] & operands[3*g+1])
                             | (operands[3*g] & operands[3*g+2])
                             | (operands[3*g+1] & operands[3*g+2])) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign results[2*GROUPS+r-3*GROUPS] = operands[r];
    end
  end

  logic [FULL-1:0] sum_q;
  logic [FULL-1:0] carry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_q <= '0;
      carry_q <= '0;
    end else begin
      sum_q <= g_level[LEVELS-1].results[0];
      carry_q <= g_level[LEVELS-1].results[1];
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
