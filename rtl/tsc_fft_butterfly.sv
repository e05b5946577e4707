// Radix-2 butterfly of the FFT, one butterfly every two cycles.
//
// Two real multipliers form the complex multiplier: the cycle after issue they
// take the real-part products, the next cycle the imaginary-part products, and
// one combining adder rounds each part in turn. In the first pass the inputs
// are real samples, and the same four products give the Hann-windowed
// butterfly from the twiddles at n and 2n. A group is two butterflies whose
// results leave together as the two words to write back.
module tsc_fft_butterfly (
  input  logic        clk,
  input  logic        rst,

  // pass settings, changed only while the pipeline is empty
  input  logic        first_pass,
  input  logic        last_pass,
  input  logic        scale,

  // operands, taken when issue is high
  input  logic        issue,
  input  logic        second,
  input  logic        odd_group,
  input  logic [63:0] word_low,
  input  logic [63:0] word_high,
  input  logic [31:0] twiddle1_word,
  input  logic [1:0]  twiddle1_quadrant,
  input  logic [31:0] twiddle2_word,
  input  logic [1:0]  twiddle2_quadrant,

  // results of a group, valid five cycles after the second butterfly's issue
  output logic [63:0] result_low,
  output logic [63:0] result_high,
  output logic        part_big
);

  localparam int SUM_BITS = 34;
  localparam logic [SUM_BITS-1:0] ROUND_HALF = SUM_BITS'(1) << 17;

  // operand selection
  logic [1:0]         sample_index;
  logic signed [15:0] sample_x;
  logic signed [15:0] sample_y;
  logic [31:0]        point_a;
  logic [31:0]        point_b;
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  assign sample_index = {odd_group, second};
  assign sample_x = word_low[16*sample_index +: 16];
  assign sample_y = word_high[16*sample_index +: 16];

  always_comb begin
    if (last_pass) begin
      point_a = second ? word_high[31:0] : word_low[31:0];
      point_b = second ? word_high[63:32] : word_low[63:32];
    end else begin
      point_a = second ? word_low[63:32] : word_low[31:0];
      point_b = second ? word_high[63:32] : word_high[31:0];
    end
  end

  assign a_real = point_a[15:0];
  assign a_imag = point_a[31:16];
  assign b_real = point_b[15:0];
  assign b_imag = point_b[31:16];

  // Differences feed the multipliers and sums go round them. In the first pass
  // x - y and x + y take the places of the real and imaginary differences.
  logic signed [16:0] next_dr;
  logic signed [16:0] next_di;
  logic signed [16:0] next_lr;
  logic signed [16:0] next_li;

  always_comb begin
    if (first_pass) begin
      next_dr = 17'(sample_x) - 17'(sample_y);
      next_di = 17'(sample_x) + 17'(sample_y);
      next_lr = 17'(sample_x) + 17'(sample_y);
      next_li = '0;
    end else begin
      next_dr = 17'(a_real) - 17'(b_real);
      next_di = 17'(a_imag) - 17'(b_imag);
      next_lr = 17'(a_real) + 17'(b_real);
      next_li = 17'(a_imag) + 17'(b_imag);
    end
  end

  // Quadrants come from swapping cos and sin; the signs travel as flags and
  // are applied in the combining adder, so no twiddle is negated.
  logic [15:0] t1r;
  logic [15:0] t1i;
  logic [15:0] t2r;
  logic [15:0] t2i;
  logic        n1r;
  logic        n1i;
  logic        n2r;
  logic        n2i;

  assign t1r = twiddle1_quadrant[0] ? twiddle1_word[31:16] : twiddle1_word[15:0];
  assign t1i = twiddle1_quadrant[0] ? twiddle1_word[15:0] : twiddle1_word[31:16];
  assign t2r = twiddle2_quadrant[0] ? twiddle2_word[31:16] : twiddle2_word[15:0];
  assign t2i = twiddle2_quadrant[0] ? twiddle2_word[15:0] : twiddle2_word[31:16];
  assign n1r = twiddle1_quadrant[1] ^ twiddle1_quadrant[0];
  assign n1i = ~twiddle1_quadrant[1];
  assign n2r = twiddle2_quadrant[1] ^ twiddle2_quadrant[0];
  assign n2i = ~twiddle2_quadrant[1];

  // operand register, with the twiddle factor of each multiplier and phase:
  //   later passes  A: dr Wr, dr Wi   B: di Wi, di Wr
  //   first pass    A: d c, -d sn     B: s cos 2t, -s sin 2t
  logic signed [16:0] op_dr;
  logic signed [16:0] op_di;
  logic signed [16:0] op_lr;
  logic signed [16:0] op_li;
  logic signed [15:0] op_a_factor [2];
  logic signed [15:0] op_b_factor [2];
  logic [1:0]         op_a_negative;
  logic [1:0]         op_b_negative;
  logic               op_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_dr <= '0;
      op_di <= '0;
      op_lr <= '0;
      op_li <= '0;
      op_a_factor[0] <= '0;
      op_a_factor[1] <= '0;
      op_b_factor[0] <= '0;
      op_b_factor[1] <= '0;
      op_a_negative <= '0;
      op_b_negative <= '0;
      op_second <= 1'b0;
    end else if (issue) begin
      op_dr <= next_dr;
      op_di <= next_di;
      op_lr <= next_lr;
      op_li <= next_li;
      op_a_factor[0] <= t1r;
      op_a_factor[1] <= t1i;
      op_b_factor[0] <= first_pass ? t2r : t1i;
      op_b_factor[1] <= first_pass ? t2i : t1r;
      op_a_negative <= {n1i, n1r};
      op_b_negative <= first_pass ? {n2i, n2r} : {n1r, n1i};
      op_second <= second;
    end
  end

  // multiplier inputs: real-part products in phase 0, imaginary-part in phase 1
  logic               phase0;
  logic               phase1;
  logic signed [15:0] mul_a_y;
  logic signed [15:0] mul_b_y;
  logic               mul_a_negative;
  logic               mul_b_negative;
  logic signed [16:0] mul_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase0 <= 1'b0;
      phase1 <= 1'b0;
    end else begin
      phase0 <= issue;
      phase1 <= phase0;
    end
  end

  assign mul_a_y = op_a_factor[phase1];
  assign mul_b_y = op_b_factor[phase1];
  assign mul_a_negative = op_a_negative[phase1];
  assign mul_b_negative = op_b_negative[phase1];
  assign mul_sum = phase1 ? op_li : op_lr;

  logic signed [32:0] product_a;
  logic signed [32:0] product_b;

  tsc_fft_multiplier u_multiplier_a (
    .clk          (clk),
    .rst          (rst),
    .multiplicand (op_dr),
    .multiplier   (mul_a_y),
    .product      (product_a)
  );

  tsc_fft_multiplier u_multiplier_b (
    .clk          (clk),
    .rst          (rst),
    .multiplicand (op_di),
    .multiplier   (mul_b_y),
    .product      (product_b)
  );

  // tags beside the two multiplier stages
  logic [1:0]         tag_valid;
  logic [1:0]         tag_phase1;
  logic [1:0]         tag_a_negative;
  logic [1:0]         tag_b_negative;
  logic [1:0]         tag_second;
  logic signed [16:0] tag_sum [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_phase1 <= '0;
      tag_a_negative <= '0;
      tag_b_negative <= '0;
      tag_second <= '0;
      tag_sum[0] <= '0;
      tag_sum[1] <= '0;
    end else begin
      tag_valid <= {tag_valid[0], phase0 | phase1};
      tag_phase1 <= {tag_phase1[0], phase1};
      tag_a_negative <= {tag_a_negative[0], mul_a_negative};
      tag_b_negative <= {tag_b_negative[0], mul_b_negative};
      tag_second <= {tag_second[0], op_second};
      tag_sum[0] <= mul_sum;
      tag_sum[1] <= tag_sum[0];
    end
  end

  // Combining adder, in units of 2^-18 of an output LSB:
  //   first pass   Y = 2A - B - 2^15 s and 2A - B, X = 2^16 s - 2A and 0
  //   later passes Y = g (A - B) and g (A + B), X = g 2^15 (a + b), g = 8, or 4 when halved
  // Bits above 33 never reach a result, so the sums are 34 bits wide.
  function automatic logic [2*SUM_BITS-1:0] carry_save(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b, input logic [SUM_BITS-1:0] c);
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic                phase_im;
  logic                shift1;
  logic                shift2;
  logic                shift3;
  logic                a_negate;
  logic                b_negate;
  logic                l_negate;
  logic                x_negate;
  logic [SUM_BITS-1:0] a_wide;
  logic [SUM_BITS-1:0] b_wide;
  logic [SUM_BITS-1:0] l_wide;
  logic [SUM_BITS-1:0] a_shifted;
  logic [SUM_BITS-1:0] b_shifted;
  logic [SUM_BITS-1:0] a_term;
  logic [SUM_BITS-1:0] b_term;
  logic [SUM_BITS-1:0] l_term;
  logic [SUM_BITS-1:0] x_term;
  logic [SUM_BITS-1:0] xl_term;
  logic [SUM_BITS-1:0] y_constant;
  logic [SUM_BITS-1:0] x_constant;
  logic [SUM_BITS-1:0] y_sum1;
  logic [SUM_BITS-1:0] y_carry1;
  logic [SUM_BITS-1:0] y_sum2;
  logic [SUM_BITS-1:0] y_carry2;
  logic [SUM_BITS-1:0] x_sum1;
  logic [SUM_BITS-1:0] x_carry1;
  logic [SUM_BITS-1:0] y_sum;
  logic [SUM_BITS-1:0] x_sum;

  assign phase_im = tag_phase1[1];
  assign a_wide = SUM_BITS'(product_a);
  assign b_wide = SUM_BITS'(product_b);
  assign l_wide = SUM_BITS'(tag_sum[1]);

  assign shift1 = first_pass;
  assign shift2 = ~first_pass & scale;
  assign shift3 = ~first_pass & ~scale;

  assign a_shifted = ({SUM_BITS{shift1}} & (a_wide << 1)) | ({SUM_BITS{shift2}} & (a_wide << 2)) | ({SUM_BITS{shift3}} & (a_wide << 3));
  assign b_shifted = ({SUM_BITS{shift1}} & b_wide) | ({SUM_BITS{shift2}} & (b_wide << 2)) | ({SUM_BITS{shift3}} & (b_wide << 3));

  assign a_negate = tag_a_negative[1];
  assign b_negate = tag_b_negative[1] ^ (first_pass | ~phase_im);
  assign l_negate = first_pass & ~phase_im;
  assign x_negate = first_pass & ~phase_im & ~tag_a_negative[1];

  // negation is an inversion here, with its one added in the constant
  assign a_term = a_shifted ^ {SUM_BITS{a_negate}};
  assign b_term = b_shifted ^ {SUM_BITS{b_negate}};
  assign l_term = {SUM_BITS{l_negate}} & ~(l_wide << 15);
  assign y_constant = ROUND_HALF | (SUM_BITS'(a_negate) + SUM_BITS'(b_negate) + SUM_BITS'(l_negate));

  assign {y_carry1, y_sum1} = carry_save(a_term, b_term, l_term);
  assign {y_carry2, y_sum2} = carry_save(y_sum1, y_carry1, y_constant);
  assign y_sum = y_sum2 + y_carry2;

  always_comb begin
    if (first_pass) begin
      xl_term = l_wide << 16;
    end else if (scale) begin
      xl_term = l_wide << 17;
    end else begin
      xl_term = l_wide << 18;
    end
  end

  assign x_term = {SUM_BITS{first_pass & ~phase_im}} & ((a_wide << 1) ^ {SUM_BITS{x_negate}});
  assign x_constant = ROUND_HALF | SUM_BITS'(x_negate);

  assign {x_carry1, x_sum1} = carry_save(xl_term, x_term, x_constant);
  assign x_sum = x_sum1 + x_carry1;

  // Round half to even: a tie leaves zeros below the rounded bits, and its
  // odd result is made even. Rounding half up biased the halved sums, and
  // the bias piled up in the bins next to DC.
  logic x_tie;
  logic y_tie;

  assign x_tie = x_sum[17:0] == '0;
  assign y_tie = y_sum[17:0] == '0;

  // combined parts
  logic               part_valid;
  logic               part_im;
  logic               part_second;
  logic signed [15:0] part_x;
  logic signed [15:0] part_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_im <= 1'b0;
      part_second <= 1'b0;
      part_x <= '0;
      part_y <= '0;
    end else begin
      part_valid <= tag_valid[1];
      part_im <= phase_im;
      part_second <= tag_second[1];
      part_x <= {x_sum[33:19], x_sum[18] & ~x_tie};
      part_y <= {y_sum[33:19], y_sum[18] & ~y_tie};
    end
  end

  // a part outside -2^13 .. 2^13-1 asks the next pass to halve
  logic x_big;
  logic y_big;

  assign x_big = (part_x[15:13] != 3'b000) && (part_x[15:13] != 3'b111);
  assign y_big = (part_y[15:13] != 3'b000) && (part_y[15:13] != 3'b111);
  assign part_big = part_valid & (x_big | y_big);

  // results: real parts wait for the imaginary parts, the first butterfly for the second
  logic [15:0] x_real;
  logic [15:0] y_real;
  logic [31:0] first_x;
  logic [31:0] first_y;
  logic [31:0] result_x;
  logic [31:0] result_y;

  assign result_x = {part_x, x_real};
  assign result_y = {part_y, y_real};

  always_ff @(posedge clk) begin
    if (rst) begin
      x_real <= '0;
      y_real <= '0;
      first_x <= '0;
      first_y <= '0;
    end else begin
      if (part_valid && !part_im) begin
        x_real <= part_x;
        y_real <= part_y;
      end
      if (part_valid && part_im && !part_second) begin
        first_x <= result_x;
        first_y <= result_y;
      end
    end
  end

  always_comb begin
    if (last_pass) begin
      result_low = {first_y, first_x};
      result_high = {result_y, result_x};
    end else begin
      result_low = {result_x, first_x};
      result_high = {result_y, first_y};
    end
  end

endmodule
