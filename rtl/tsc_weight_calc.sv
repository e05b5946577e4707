// Weights of the correction terms from the four skew values of a bank.  The
// skews are clamped and their common part removed, which gives the term 1
// weights.  Two pipelined 12-bit multipliers then form the products of the
// other terms, two in each slot, from 12-bit copies, because the general
// multipliers use only the upper 12 bits of those weights.  done
// follows start by at most seven cycles, and the weights hold until the next
// start.
module tsc_weight_calc
  import tsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                start,
  input  logic [LANES*SKEW_BITS-1:0]          skew,
  output logic                                done,
  output logic [TERMS*LANES*WEIGHT_BITS-1:0]  weights
);

  // slots: squares of channels 0 and 1, of 2 and 3, the two cross products, then the term 4 products
  localparam int SLOTS = (TERMS == 4) ? 5 : ((TERMS == 3) ? 3 : 2);
  localparam int OPERAND_BITS = 12;
  localparam int FULL = 2 * OPERAND_BITS;
  localparam int ROWS = OPERAND_BITS + 1;
  localparam int CENTRED_BITS = SKEW_BITS + 4;

  function automatic logic signed [SKEW_BITS-1:0] clamp(logic signed [SKEW_BITS-1:0] value);
    if (value > SKEW_BITS'(SKEW_CLAMP)) begin
      return SKEW_BITS'(SKEW_CLAMP);
    end else if (value < -SKEW_BITS'(SKEW_CLAMP)) begin
      return -SKEW_BITS'(SKEW_CLAMP);
    end
    return value;
  endfunction

  function automatic longint constant_row();
    longint constant;
    constant = 0;
    for (int i = 0; i < OPERAND_BITS; i++) begin
      constant = constant - (longint'(1) <<< (OPERAND_BITS - 1 + i));
    end
    return constant + (longint'(1) <<< (OPERAND_BITS - 1)) + 64;
  endfunction

  localparam logic [FULL-1:0] CONSTANT = FULL'(constant_row());

  logic [LANES-1:0][SKEW_BITS-1:0] skew_q;
  logic                          compute;
  logic                          issue;
  logic [2:0]                    slot;
  logic                          stage_valid;
  logic [2:0]                    stage_slot;

  // clamped skews, taken at start
  always_ff @(posedge clk) begin
    if (rst) begin
      skew_q <= '0;
    end else if (start) begin
      for (int k = 0; k < LANES; k++) begin
        skew_q[k] <= clamp(skew[k*SKEW_BITS +: SKEW_BITS]);
      end
    end
  end

  // mean-free skew c_k = 4 s_k - sum(s) in 2**-22 samples; the term 1
  // weight and the 12-bit multiplier copy are its floored slices
  logic signed [CENTRED_BITS-1:0] total;
  logic signed [CENTRED_BITS-1:0] centred [LANES];
  logic signed [CENTRED_BITS-1:0] delta [LANES];
  logic [LANES-1:0][OPERAND_BITS-1:0] centred_q;
  logic [LANES-1:0][OPERAND_BITS-1:0] delta_q;
  logic [3:0][LANES-1:0][WEIGHT_BITS-1:0] weight_q;

  assign total = CENTRED_BITS'($signed(skew_q[0])) + CENTRED_BITS'($signed(skew_q[1]))
               + CENTRED_BITS'($signed(skew_q[2])) + CENTRED_BITS'($signed(skew_q[3]));

  for (genvar k = 0; k < LANES; k++) begin : g_centre
    assign centred[k] = (CENTRED_BITS'($signed(skew_q[k])) <<< 2) - total;
    assign delta[k] = CENTRED_BITS'($signed(skew_q[(k+1)%LANES])) - CENTRED_BITS'($signed(skew_q[(k+3)%LANES]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compute <= 1'b0;
      centred_q <= '0;
      delta_q <= '0;
    end else begin
      compute <= start;
      if (compute) begin
        for (int k = 0; k < LANES; k++) begin
          centred_q[k] <= OPERAND_BITS'(centred[k] >>> 7);
          delta_q[k] <= OPERAND_BITS'(delta[k] >>> 5);
        end
      end
    end
  end

  // slot sequence
  always_ff @(posedge clk) begin
    if (rst || start) begin
      issue <= 1'b0;
      slot <= '0;
    end else if (compute) begin
      issue <= 1'b1;
      slot <= '0;
    end else if (issue) begin
      if (slot == 3'(SLOTS - 1)) begin
        issue <= 1'b0;
      end
      slot <= slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      stage_valid <= 1'b0;
      stage_slot <= '0;
    end else begin
      stage_valid <= issue;
      stage_slot <= slot;
    end
  end

  // two multipliers, each a Baugh-Wooley carry-save tree then a final add
  logic signed [WEIGHT_BITS-1:0] rounded [2];

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    logic [OPERAND_BITS-1:0]   a;
    logic [OPERAND_BITS-1:0]   b;
    logic [ROWS-1:0][FULL-1:0] rows;
    logic [FULL-1:0]           sum;
    logic [FULL-1:0]           carry;
    logic [FULL-1:0]           sum_q;
    logic [FULL-1:0]           carry_q;
    logic [FULL-1:0]           full;

    // slots 0, 2 and 3 take channel m as the first factor, slots 1 and 4 channel m+2
    assign a = (slot == 3'd1 || slot == 3'd4) ? centred_q[m+2] : centred_q[m];
    assign b = (slot == 3'd0) ? centred_q[m]
             : (slot == 3'd1 || slot == 3'd2) ? centred_q[m+2]
             : (slot == 3'd3) ? delta_q[m]
             : delta_q[m+2];

    assign rows[ROWS-1] = CONSTANT;

    for (genvar i = 0; i < OPERAND_BITS - 1; i++) begin : g_row
      logic [OPERAND_BITS-1:0] field;
      assign field = {~(b[i] & a[OPERAND_BITS-1]), {(OPERAND_BITS - 1){b[i]}} & a[OPERAND_BITS-2:0]};
      assign rows[i] = FULL'(field) << i;
    end

    logic [OPERAND_BITS-1:0] top_field;
    assign top_field = {b[OPERAND_BITS-1] & a[OPERAND_BITS-1],
                        ~({(OPERAND_BITS - 1){b[OPERAND_BITS-1]}} & a[OPERAND_BITS-2:0])};
    assign rows[OPERAND_BITS-1] = FULL'(top_field) << (OPERAND_BITS - 1);

    tsc_carry_save_tree #(
      .ROWS  (ROWS),
      .WIDTH (FULL)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        sum_q <= '0;
        carry_q <= '0;
      end else if (issue) begin
        sum_q <= sum;
        carry_q <= carry;
      end
    end

    // the constant row carries the rounding 2**6 of the shift by 7
    assign full = sum_q + carry_q;
    assign rounded[m] = WEIGHT_BITS'($signed(full) >>> 7);
  end

  // weight registers, written as each slot's products arrive
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      weight_q <= '0;
    end else begin
      done <= stage_valid && (stage_slot == 3'(SLOTS - 1)) && !start;
      if (compute) begin
        for (int k = 0; k < LANES; k++) begin
          weight_q[0][k] <= WEIGHT_BITS'(centred[k] >>> 3);
        end
      end
      if (stage_valid && !start) begin
        case (stage_slot)
          3'd0: begin
            weight_q[1][0] <= rounded[0];
            weight_q[1][1] <= rounded[1];
          end
          3'd1: begin
            weight_q[1][2] <= rounded[0];
            weight_q[1][3] <= rounded[1];
          end
          3'd2: begin
            weight_q[2][0] <= rounded[0];
            weight_q[2][1] <= rounded[1];
            weight_q[2][2] <= rounded[0];
            weight_q[2][3] <= rounded[1];
          end
          3'd3: begin
            weight_q[3][0] <= rounded[0];
            weight_q[3][1] <= rounded[1];
          end
          default: begin
            weight_q[3][2] <= rounded[0];
            weight_q[3][3] <= rounded[1];
          end
        endcase
      end
    end
  end

  // term t channel k at bits (4t+k)*16
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    for (genvar k = 0; k < LANES; k++) begin : g_channel
      assign weights[(LANES*t+k)*WEIGHT_BITS +: WEIGHT_BITS] = weight_q[t][k];
    end
  end

endmodule
