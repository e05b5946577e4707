// Skew estimator: tone pairing, reference choice and per-channel skew of one finished set.
// It first flags every list entry that lies on an image of a stronger tone and picks the reference for
// the next set. If this set's reference passes the peak and margin tests, it sums the image components
// of each channel (a four-point inverse DFT whose coefficients are 0 or +-1) and divides by
// r * P * 2 pi, all on one shared 58-bit adder that also steps the multiplications and a
// non-restoring division.
module tsc_skew_estimator
  import tsc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       chain_abort,
  input  logic                       loop_enable,
  input  logic [4:0]                 margin,

  input  logic                       set_mode,
  input  logic [1:0]                 set_ref_state,
  input  logic [8:0]                 set_ref_bin,

  input  logic                       list_done,
  input  logic [LIST_ENTRIES-1:0]    list_valid,
  input  logic [LIST_ENTRIES*9-1:0]  list_bin,
  input  logic [40:0]                power_sum,
  input  logic [31:0]                ref_power,
  input  logic                       ref_peak,

  output logic                       cpx_rd_en,
  output logic [8:0]                 cpx_rd_bin,
  input  logic [63:0]                cpx_rd_data,

  output logic                       list_ready,
  output logic                       list_mode,
  output logic                       next_ref_found,
  output logic [8:0]                 next_ref_bin,

  output logic                       estimate_valid,
  output logic [63:0]                estimate,
  output logic                       estimate_mode,
  output logic                       ref_lost,
  output logic [8:0]                 ref_used,
  output logic                       ref_accepted,

  output logic                       busy
);

  localparam logic [1:0] REF_NONE  = 2'd0;
  localparam logic [1:0] REF_LOST  = 2'd1;
  localparam logic [1:0] REF_VALID = 2'd2;

  // 2 pi in units of 2^-12
  localparam logic [14:0] TWO_PI_Q12 = 15'd25736;

  // a reference above the correction filter's band would drive the skew the wrong way
  localparam int REF_LIMIT = tsc_coeff_pkg::band_percent(TERMS) * 512 / 100;

  typedef enum logic [3:0] {
    IDLE,
    PAIR,
    SELECT,
    MARGIN,
    COMPARE,
    MULTIPLY_BIN,
    MULTIPLY_TWO_PI,
    READ,
    TAKE,
    ADD,
    MAGNITUDE,
    RANGE,
    DIVIDE,
    STORE,
    FINISH
  } state_t;

  state_t state;
  logic   stop;

  assign stop = chain_abort || !loop_enable;
  assign busy = state != IDLE;

  // shared adder
  logic        [57:0] acc;
  logic        [55:0] divisor;
  logic        [14:0] factor;
  logic        [4:0]  count;
  logic        [57:0] add_a;
  logic        [57:0] add_b;
  logic               add_carry;
  logic        [57:0] add_sum;

  // pairing
  logic [2:0]              pair_i;
  logic [2:0]              pair_j;
  logic [LIST_ENTRIES-1:0] image;
  logic [8:0]              bin_i;
  logic [8:0]              bin_j;
  logic [9:0]              bin_sum;
  logic [9:0]              bin_difference;
  logic                    near_image;
  logic                    pair_last;

  assign bin_i = list_bin[pair_i*9+:9];
  assign bin_j = list_bin[pair_j*9+:9];
  assign bin_sum = {1'b0, bin_i} + {1'b0, bin_j};
  assign bin_difference = ({1'b0, bin_i} > {1'b0, bin_j}) ? ({1'b0, bin_i} - {1'b0, bin_j})
                                                          : ({1'b0, bin_j} - {1'b0, bin_i});
  assign near_image = ((bin_difference >= 10'd255) && (bin_difference <= 10'd257))
                      || ((bin_sum >= 10'd255) && (bin_sum <= 10'd257))
                      || ((bin_sum >= 10'd511) && (bin_sum <= 10'd513))
                      || ((bin_sum >= 10'd767) && (bin_sum <= 10'd769));
  assign pair_last = (pair_i == 3'd6);

  // reference for the next set: strongest entry that is neither an image, nor in a guard band, nor
  // above the band
  logic [LIST_ENTRIES-1:0] eligible;
  logic                    found;
  logic [8:0]              found_bin;

  always_comb begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      eligible[i] = list_valid[i] && !image[i] && (list_bin[i*9+:7] > 7'd2) && (list_bin[i*9+:7] < 7'd126)
                    && (list_bin[i*9+:9] <= 9'(REF_LIMIT));
    end
  end

  always_comb begin
    found = 1'b0;
    found_bin = '0;
    for (int i = LIST_ENTRIES - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        found = 1'b1;
        found_bin = list_bin[i*9+:9];
      end
    end
  end

  // image m+1 of the reference and which part each channel takes from it
  logic [1:0] channel;
  logic [1:0] term;
  logic [8:0] image_bin;
  logic       image_mirrored;
  logic       use_real;
  logic       subtract;
  logic       negate_term;

  always_comb begin
    case (term)
      2'd0: begin
        image_mirrored = set_ref_bin[8];
        image_bin = set_ref_bin[8] ? 9'(10'd768 - {1'b0, set_ref_bin}) : 9'(set_ref_bin + 9'd256);
      end
      2'd1: begin
        image_mirrored = 1'b1;
        image_bin = 9'(10'd512 - {1'b0, set_ref_bin});
      end
      default: begin
        image_mirrored = !set_ref_bin[8];
        image_bin = set_ref_bin[8] ? 9'(set_ref_bin - 9'd256) : 9'(10'd256 - {1'b0, set_ref_bin});
      end
    endcase
  end

  // channel 0: +b1 +b2 +b3, 1: +a1 -b2 -a3, 2: -b1 +b2 -b3, 3: -a1 -b2 +a3
  always_comb begin
    use_real = channel[0] && (term != 2'd1);
    case ({channel, term})
      {2'd1, 2'd1}: negate_term = 1'b1;
      {2'd1, 2'd2}: negate_term = 1'b1;
      {2'd2, 2'd0}: negate_term = 1'b1;
      {2'd2, 2'd2}: negate_term = 1'b1;
      {2'd3, 2'd0}: negate_term = 1'b1;
      {2'd3, 2'd1}: negate_term = 1'b1;
      default: negate_term = 1'b0;
    endcase
  end

  assign subtract = use_real ? negate_term : (negate_term != image_mirrored);

  // operation of the shared adder, decoded one state ahead
  state_t             next_state;
  logic               op_compare;
  logic               op_multiply;
  logic               op_add;
  logic               op_negate;
  logic               op_range;
  logic               op_divide;
  logic               op_store;

  // image part and results
  logic signed [31:0] part;
  logic               part_subtract;
  logic               negative;
  logic [15:0]        quotient;
  logic               margin_high;
  logic               margin_pass;
  logic               in_range;
  logic [15:0]        estimate_word [4];

  // the division is non-restoring: the sign of the partial remainder picks add or subtract
  always_comb begin
    add_a = '0;
    add_b = '0;
    add_carry = 1'b0;
    if (op_compare) begin
      add_a = acc;
      add_b = ~{17'd0, ref_power, 9'd0};
      add_carry = 1'b1;
    end
    if (op_multiply) begin
      add_a = {acc[56:0], 1'b0};
      add_b = factor[14] ? {2'd0, divisor} : '0;
    end
    if (op_add) begin
      add_a = acc;
      add_b = part_subtract ? ~58'(part) : 58'(part);
      add_carry = part_subtract;
    end
    if (op_negate) begin
      add_b = ~acc;
      add_carry = 1'b1;
    end
    if (op_range) begin
      add_a = {acc[30:0], 27'd0};
      add_b = ~{2'd0, divisor};
      add_carry = 1'b1;
    end
    if (op_divide) begin
      add_a = {acc[56:0], 1'b0};
      add_b = acc[57] ? {2'd0, divisor} : ~{2'd0, divisor};
      add_carry = !acc[57];
    end
    if (op_store) begin
      add_b = negative ? ~{42'd0, quotient} : {42'd0, quotient};
      add_carry = negative;
    end
  end

  assign add_sum = add_a + add_b + 58'(add_carry);
  assign margin_pass = !margin_high && add_sum[57];
  assign in_range = (acc[57:29] == '0) && add_sum[57];

  // sequence
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (list_done) begin
          next_state = PAIR;
        end
      end
      PAIR: begin
        if (pair_last) begin
          next_state = SELECT;
        end
      end
      SELECT: begin
        if ((set_ref_state == REF_VALID) && ref_peak) begin
          next_state = MARGIN;
        end else begin
          next_state = IDLE;
        end
      end
      MARGIN: begin
        if (count == 5'd0) begin
          next_state = COMPARE;
        end
      end
      COMPARE: begin
        if (margin_pass) begin
          next_state = MULTIPLY_BIN;
        end else begin
          next_state = IDLE;
        end
      end
      MULTIPLY_BIN: begin
        if (count == 5'd1) begin
          next_state = MULTIPLY_TWO_PI;
        end
      end
      MULTIPLY_TWO_PI: begin
        if (count == 5'd1) begin
          next_state = READ;
        end
      end
      READ: begin
        next_state = TAKE;
      end
      TAKE: begin
        next_state = ADD;
      end
      ADD: begin
        if (term == 2'd2) begin
          next_state = MAGNITUDE;
        end else begin
          next_state = READ;
        end
      end
      MAGNITUDE: begin
        next_state = RANGE;
      end
      RANGE: begin
        if (in_range) begin
          next_state = DIVIDE;
        end else begin
          next_state = STORE;
        end
      end
      DIVIDE: begin
        if (count == 5'd1) begin
          next_state = STORE;
        end
      end
      STORE: begin
        if (channel == 2'd3) begin
          next_state = FINISH;
        end else begin
          next_state = READ;
        end
      end
      FINISH: begin
        next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state <= IDLE;
      op_compare <= 1'b0;
      op_multiply <= 1'b0;
      op_add <= 1'b0;
      op_negate <= 1'b0;
      op_range <= 1'b0;
      op_divide <= 1'b0;
      op_store <= 1'b0;
    end else begin
      state <= next_state;
      op_compare <= next_state == COMPARE;
      op_multiply <= (next_state == MULTIPLY_BIN) || (next_state == MULTIPLY_TWO_PI);
      op_add <= next_state == ADD;
      op_negate <= next_state == MAGNITUDE;
      op_range <= next_state == RANGE;
      op_divide <= next_state == DIVIDE;
      op_store <= next_state == STORE;
    end
  end

  // a set with a reference that fails the peak or margin test, or has none, raises REF_LOST
  always_ff @(posedge clk) begin
    if (rst || stop) begin
      list_ready <= 1'b0;
      estimate_valid <= 1'b0;
      ref_lost <= 1'b0;
    end else begin
      if (state == SELECT) begin
        list_ready <= 1'b1;
      end
      estimate_valid <= state == FINISH;
      if (state == SELECT) begin
        ref_lost <= (set_ref_state == REF_LOST) || ((set_ref_state == REF_VALID) && !ref_peak);
      end else begin
        ref_lost <= (state == COMPARE) && !margin_pass;
      end
    end
  end

  // pairing counters and flags
  always_ff @(posedge clk) begin
    if (rst || (state == IDLE)) begin
      pair_i <= 3'd0;
      pair_j <= 3'd1;
      image <= '0;
    end else if (state == PAIR) begin
      if (list_valid[pair_i] && list_valid[pair_j] && !image[pair_i] && near_image) begin
        image[pair_j] <= 1'b1;
      end
      if (pair_j == 3'd7) begin
        pair_i <= pair_i + 3'd1;
        pair_j <= pair_i + 3'd2;
      end else begin
        pair_j <= pair_j + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_mode <= 1'b0;
      next_ref_found <= 1'b0;
      next_ref_bin <= '0;
    end else if (state == SELECT) begin
      list_mode <= set_mode;
      next_ref_found <= found;
      next_ref_bin <= found_bin;
    end
  end

  // datapath registers
  always_ff @(posedge clk) begin
    if (rst) begin
      acc <= '0;
      divisor <= '0;
      factor <= '0;
      count <= '0;
      margin_high <= 1'b0;
      channel <= '0;
      term <= '0;
      part <= '0;
      part_subtract <= 1'b0;
      negative <= 1'b0;
      quotient <= '0;
    end else begin
      case (state)
        SELECT: begin
          acc <= {17'd0, power_sum};
          count <= margin;
          margin_high <= 1'b0;
        end
        MARGIN: begin
          if (count != 5'd0) begin
            acc <= {acc[56:0], 1'b0};
            margin_high <= margin_high || acc[40];
            count <= count - 5'd1;
          end
        end
        COMPARE: begin
          acc <= '0;
          divisor <= {24'd0, ref_power};
          factor <= {set_ref_bin, 6'd0};
          count <= 5'd9;
        end
        MULTIPLY_BIN: begin
          factor <= {factor[13:0], 1'b0};
          count <= count - 5'd1;
          if (count == 5'd1) begin
            acc <= '0;
            divisor <= add_sum[55:0];
            factor <= TWO_PI_Q12;
            count <= 5'd15;
          end else begin
            acc <= add_sum;
          end
        end
        MULTIPLY_TWO_PI: begin
          factor <= {factor[13:0], 1'b0};
          count <= count - 5'd1;
          if (count == 5'd1) begin
            acc <= '0;
            divisor <= add_sum[55:0];
            channel <= 2'd0;
            term <= 2'd0;
          end else begin
            acc <= add_sum;
          end
        end
        TAKE: begin
          part <= use_real ? cpx_rd_data[31:0] : cpx_rd_data[63:32];
          part_subtract <= subtract;
        end
        ADD: begin
          acc <= add_sum;
          term <= (term == 2'd2) ? 2'd0 : term + 2'd1;
        end
        MAGNITUDE: begin
          negative <= acc[57];
          if (acc[57]) begin
            acc <= add_sum;
          end
        end
        RANGE: begin
          acc <= add_sum;
          count <= 5'd15;
          quotient <= in_range ? 16'd0 : 16'd32767;
        end
        DIVIDE: begin
          acc <= add_sum;
          count <= count - 5'd1;
          quotient <= {quotient[14:0], !add_sum[57]};
        end
        STORE: begin
          acc <= '0;
          channel <= channel + 2'd1;
        end
        default: begin
          acc <= acc;
        end
      endcase
    end
  end

  assign cpx_rd_en = state == READ;
  assign cpx_rd_bin = image_bin;

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        estimate_word[k] <= '0;
      end
    end else if (state == STORE) begin
      estimate_word[channel] <= add_sum[15:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      estimate[k*16+:16] = estimate_word[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      estimate_mode <= 1'b0;
      ref_used <= '0;
      ref_accepted <= 1'b0;
    end else if (!stop) begin
      if (state == FINISH) begin
        estimate_mode <= set_mode;
        ref_accepted <= 1'b1;
      end
      if ((state == SELECT) && (set_ref_state != REF_NONE)) begin
        ref_used <= set_ref_bin;
        ref_accepted <= 1'b0;
      end
    end
  end

endmodule
