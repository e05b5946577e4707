// One output phase of the correction filter.  The half-band stage forms this
// lane's midpoint sample u for the group after the output group, and the term
// subfilters combine pre-added x pairs from the window and u pairs from every
// lane.  Each sum is a tree of canonical signed digit rows: rows below the
// sum's truncation level are floored there, and every row enters as an
// unsigned field with the sign corrections of all rows in one constant row.
module tsc_filter_lane
  import tsc_pkg::*;
  import tsc_coeff_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                                     clk,
  input  logic                                                     rst,
  input  logic [X_POSITION+SPAN_GROUPS:0][LANES*SAMPLE_BITS-1:0]   taps,
  input  logic [2:0][LANES-1:0][u_bits(TERMS)-1:0]                 u_window,
  output logic [2:0][u_bits(TERMS)-1:0]                            u_history,
  output logic [TERMS-1:0][z_bits(0)-1:0]                          z
);

  localparam int POSITIONS = X_POSITION + SPAN_GROUPS + 1;
  localparam int UB = u_bits(TERMS);
  localparam int X_PAIR = SAMPLE_BITS + 1;
  localparam int U_PAIR = UB + 1;
  localparam int WIDE = ((U_PAIR > X_PAIR) ? U_PAIR : X_PAIR) + 1;
  localparam int MAX_TAPS = (X_TAPS > HALFBAND_TAPS) ? X_TAPS : HALFBAND_TAPS;

  // sums: 0 is the half-band stage, t + 1 is term t
  localparam int SUMS = TERMS + 1;

  // pair kinds
  localparam int HALFBAND_PAIR = 0;
  localparam int X_PAIR_KIND = 1;
  localparam int U_PAIR_KIND = 2;

  // group offset and lane of the sample at a given distance from this lane's output
  function automatic int group_offset(int distance);
    return (LANE + distance + 64) / LANES - 64 / LANES;
  endfunction

  function automatic int lane_of(int distance);
    return (LANE + distance + 64) % LANES;
  endfunction

  // digit code of tap `tap`, digit `d` of a pair kind in sum s (0 for none)
  function automatic int digit_code(int s, int kind, int tap, int d);
    if (s == 0) begin
      return (kind == HALFBAND_PAIR && tap < HALFBAND_TAPS) ? halfband_digit(TERMS, tap, d) : 0;
    end else if (kind == X_PAIR_KIND) begin
      return (tap < X_TAPS) ? x_digit(TERMS, s - 1, tap, d) : 0;
    end else if (kind == U_PAIR_KIND) begin
      return (tap < U_TAPS) ? u_digit(TERMS, s - 1, tap, d) : 0;
    end
    return 0;
  endfunction

  // kind, tap and code of the r-th digit row of sum s; rows run x taps, then u taps
  function automatic int row_item(int s, int r, int field);
    int count;
    count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int tap = 0; tap < MAX_TAPS; tap++) begin
        for (int d = 0; d < MAX_DIGITS; d++) begin
          if (digit_code(s, kind, tap, d) != 0) begin
            if (count == r) begin
              return (field == 0) ? kind : ((field == 1) ? tap : digit_code(s, kind, tap, d));
            end
            count++;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic int row_count(int s);
    int count;
    count = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int tap = 0; tap < MAX_TAPS; tap++) begin
        for (int d = 0; d < MAX_DIGITS; d++) begin
          if (digit_code(s, kind, tap, d) != 0) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic int sum_width(int s);
    return (s == 0) ? halfband_bits(TERMS) : sum_bits(TERMS, s - 1);
  endfunction

  function automatic int sum_level(int s);
    return (s == 0) ? halfband_trunc(TERMS) : term_trunc(TERMS, s - 1);
  endfunction

  function automatic int pair_bits(int kind);
    return (kind == U_PAIR_KIND) ? U_PAIR : X_PAIR;
  endfunction

  function automatic int pair_extra(int kind);
    return (kind == X_PAIR_KIND) ? U_FRAC : 0;
  endfunction

  // weight of a digit row relative to the truncation level, and its width after flooring
  function automatic int row_shift(int code, int extra, int level);
    return ((code > 0) ? code : -code) - 1 + extra - level;
  endfunction

  function automatic int row_bits(int bits, int shift);
    if (shift >= 0) begin
      return bits;
    end else if (bits + shift < 1) begin
      return 1;
    end
    return bits + shift;
  endfunction

  // A row of b bits enters as its value plus 2**(b-1), which is the row with
  // its top bit inverted and no sign extension.  The constant row takes the
  // 2**(b-1) back, adds the +1 of every negated row above the level, and
  // carries the rounding offset of the sum.
  function automatic longint sum_constant(int s);
    longint constant;
    int     kind;
    int     code;
    int     shift;
    int     bits;
    constant = (s == 0) ? longint'(halfband_offset(TERMS)) : longint'(term_offset(TERMS, s - 1));
    for (int r = 0; r < row_count(s); r++) begin
      kind = row_item(s, r, 0);
      code = row_item(s, r, 2);
      shift = row_shift(code, pair_extra(kind), sum_level(s));
      bits = row_bits(pair_bits(kind), shift);
      constant = constant - (longint'(1) <<< (bits - 1 + ((shift > 0) ? shift : 0)));
      if (code < 0 && shift >= 0) begin
        constant = constant + (longint'(1) <<< shift);
      end
    end
    return constant;
  endfunction

  logic signed [SAMPLE_BITS-1:0] x [POSITIONS][LANES];
  logic signed [UB-1:0]          u [3][LANES];

  for (genvar p = 0; p < POSITIONS; p++) begin : g_unpack_x
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign x[p][l] = taps[p][l*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_unpack_u
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign u[a][l] = u_window[a][l];
    end
  end

  // half-band pairs, taken while the output group sits at position SPAN_GROUPS
  logic signed [WIDE-1:0] hb_pair [HALFBAND_TAPS];

  for (genvar i = 0; i < HALFBAND_TAPS; i++) begin : g_hb_pair
    localparam int EARLY = LANES - i;
    localparam int LATE = LANES + 1 + i;
    assign hb_pair[i] = WIDE'(x[SPAN_GROUPS-group_offset(EARLY)][lane_of(EARLY)])
                      + WIDE'(x[SPAN_GROUPS-group_offset(LATE)][lane_of(LATE)]);
  end

  // term pairs, taken while the output group sits at position X_POSITION
  logic signed [WIDE-1:0] x_pair [TERMS][X_TAPS];
  logic signed [WIDE-1:0] u_pair [TERMS][U_TAPS];

  for (genvar t = 0; t < TERMS; t++) begin : g_term_pair
    for (genvar o = 0; o < X_TAPS; o++) begin : g_x
      if (o == 0) begin : g_centre
        assign x_pair[t][o] = WIDE'(x[X_POSITION][LANE]);
      end else if (symmetry(t) > 0) begin : g_sum
        assign x_pair[t][o] = WIDE'(x[X_POSITION-group_offset(o)][lane_of(o)])
                            + WIDE'(x[X_POSITION-group_offset(-o)][lane_of(-o)]);
      end else begin : g_difference
        assign x_pair[t][o] = WIDE'(x[X_POSITION-group_offset(o)][lane_of(o)])
                            - WIDE'(x[X_POSITION-group_offset(-o)][lane_of(-o)]);
      end
    end
    for (genvar m = 0; m < U_TAPS; m++) begin : g_u
      if (symmetry(t) > 0) begin : g_sum
        assign u_pair[t][m] = WIDE'(u[1-group_offset(m)][lane_of(m)])
                            + WIDE'(u[1-group_offset(-m-1)][lane_of(-m-1)]);
      end else begin : g_difference
        assign u_pair[t][m] = WIDE'(u[1-group_offset(m)][lane_of(m)])
                            - WIDE'(u[1-group_offset(-m-1)][lane_of(-m-1)]);
      end
    end
  end

  // Every sum: digit rows split into two carry-save trees, whose four output
  // vectors are registered, then a last 4:2 reduction and the final add.
  logic signed [WIDE-1:0] hb_sum;
  logic signed [WIDE-1:0] term_out [TERMS];

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    localparam int SB = sum_width(s);
    localparam int LEVEL = sum_level(s);
    localparam int ROWS = row_count(s) + 1;
    localparam int HALF = (ROWS + 1) / 2;
    localparam logic [SB-1:0] CONSTANT = SB'(sum_constant(s));

    logic [ROWS-1:0][SB-1:0] rows;
    logic [3:0][SB-1:0]      vector_q;

    assign rows[ROWS-1] = CONSTANT;

    for (genvar r = 0; r < ROWS - 1; r++) begin : g_row
      localparam int KIND = row_item(s, r, 0);
      localparam int TAP = row_item(s, r, 1);
      localparam int CODE = row_item(s, r, 2);
      localparam int SHIFT = row_shift(CODE, pair_extra(KIND), LEVEL);
      localparam int BITS = row_bits(pair_bits(KIND), SHIFT);
      localparam int PLACE = (SHIFT > 0) ? SHIFT : 0;

      logic signed [WIDE-1:0] pair;
      logic signed [WIDE-1:0] value;
      logic [BITS-1:0]        field;

      if (KIND == HALFBAND_PAIR) begin : g_halfband
        assign pair = hb_pair[TAP];
      end else if (KIND == X_PAIR_KIND) begin : g_x
        assign pair = x_pair[s-1][TAP];
      end else begin : g_u
        assign pair = u_pair[s-1][TAP];
      end

      // floored below the level; a negative digit takes the one's complement
      assign value = ((CODE > 0) ? pair : ~pair) >>> ((SHIFT < 0) ? -SHIFT : 0);
      if (BITS > 1) begin : g_field
        assign field = {~value[BITS-1], value[BITS-2:0]};
      end else begin : g_bit
        assign field = ~value[0];
      end
      assign rows[r] = SB'(field) << PLACE;
    end

    // stage 1: two trees, rows [0, HALF) and [HALF, ROWS)
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam int FIRST = part * HALF;
      localparam int COUNT = (part == 0) ? HALF : ROWS - HALF;

      logic [SB-1:0] sum;
      logic [SB-1:0] carry;

      // an empty part (a sum with a single row) feeds zeros
      if (COUNT == 0) begin : g_empty
        assign sum = '0;
        assign carry = '0;
      end else begin : g_tree
        tsc_carry_save_tree #(
          .ROWS  (COUNT),
          .WIDTH (SB)
        ) u_tree (
          .rows  (rows[FIRST +: COUNT]),
          .sum   (sum),
          .carry (carry)
        );
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          vector_q[2*part] <= '0;
          vector_q[2*part+1] <= '0;
        end else begin
          vector_q[2*part] <= sum;
          vector_q[2*part+1] <= carry;
        end
      end
    end

    // stage 2: 4:2 reduction and the final add
    logic [SB-1:0] first_sum;
    logic [SB-1:0] first_carry;
    logic [SB-1:0] last_sum;
    logic [SB-1:0] last_carry;

    assign first_sum = vector_q[0] ^ vector_q[1] ^ vector_q[2];
    assign first_carry = ((vector_q[0] & vector_q[1]) | (vector_q[0] & vector_q[2])
                        | (vector_q[1] & vector_q[2])) << 1;
    assign last_sum = first_sum ^ first_carry ^ vector_q[3];
    assign last_carry = ((first_sum & first_carry) | (first_sum & vector_q[3])
                       | (first_carry & vector_q[3])) << 1;

    if (s == 0) begin : g_halfband_out
      assign hb_sum = WIDE'($signed(last_sum + last_carry) >>> (u_shift(TERMS) - LEVEL));
    end else begin : g_term_out
      assign term_out[s-1] = WIDE'($signed(last_sum + last_carry) >>> (z_shift(TERMS, s - 1) - LEVEL));
    end
  end

  // u of this lane for the newest three groups
  always_ff @(posedge clk) begin
    if (rst) begin
      u_history <= '0;
    end else begin
      u_history[0] <= UB'(hb_sum);
      u_history[1] <= u_history[0];
      u_history[2] <= u_history[1];
    end
  end

  // term outputs, sign-extended to the widest term output
  always_ff @(posedge clk) begin
    if (rst) begin
      z <= '0;
    end else begin
      for (int t = 0; t < TERMS; t++) begin
        z[t] <= z_bits(0)'(term_out[t]);
      end
    end
  end

endmodule
