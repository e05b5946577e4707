// Signed 17 x 16 multiplier of the FFT butterfly: radix-4 Booth rows and a
// carry-save tree in the first stage, the carry-propagate add in the second
module tsc_fft_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [16:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [32:0] product
);

  localparam int ROWS = 8;

  // Each row is kept as {~sign, 18 bits} so that no row needs sign extension.
  // The constant takes back the 2^18 that this adds to every row.
  localparam logic [32:0] SIGN_CONSTANT = 33'h0AAAC0000;

  function automatic logic [65:0] carry_save(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    logic [32:0] sum;
    logic [32:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Booth rows
  logic [18:0] extended;
  logic [32:0] row [ROWS + 1];
  logic [32:0] negative_bits;

  assign extended = {{2{multiplicand[16]}}, multiplicand};

  always_comb begin
    negative_bits = '0;
    for (int k = 0; k < ROWS; k++) begin
      logic        low;
      logic        one;
      logic        two;
      logic        negative;
      logic [18:0] magnitude;
      logic [18:0] partial;
      low = (k == 0) ? 1'b0 : multiplier[2*k-1];
      one = multiplier[2*k] ^ low;
      two = (multiplier[2*k+1] & ~multiplier[2*k] & ~low) | (~multiplier[2*k+1] & multiplier[2*k] & low);
      negative = multiplier[2*k+1];
      magnitude = ({19{one}} & extended) | ({19{two}} & {extended[17:0], 1'b0});
      partial = magnitude ^ {19{negative}};
      row[k] = 33'({~partial[18], partial[17:0]}) << (2 * k);
      negative_bits[2*k] = negative;
    end
    row[ROWS] = SIGN_CONSTANT | negative_bits;
  end

  // carry-save tree, nine rows to two
  logic [32:0] sum1 [3];
  logic [32:0] carry1 [3];
  logic [32:0] sum2 [2];
  logic [32:0] carry2 [2];
  logic [32:0] sum3;
  logic [32:0] carry3;
  logic [32:0] sum4;
  logic [32:0] carry4;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {carry1[i], sum1[i]} = carry_save(row[3*i], row[3*i+1], row[3*i+2]);
    end
    {carry2[0], sum2[0]} = carry_save(sum1[0], carry1[0], sum1[1]);
    {carry2[1], sum2[1]} = carry_save(carry1[1], sum1[2], carry1[2]);
    {carry3, sum3} = carry_save(sum2[0], carry2[0], sum2[1]);
    {carry4, sum4} = carry_save(sum3, carry3, carry2[1]);
  end

  logic [32:0] sum_row;
  logic [32:0] carry_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_row <= '0;
      carry_row <= '0;
    end else begin
      sum_row <= sum4;
      carry_row <= carry4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= sum_row + carry_row;
    end
  end

endmodule
