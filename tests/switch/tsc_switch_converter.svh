// Converter model of the rate-switch testbenches

  localparam int TONE_BIN = 100;
  localparam real TONE_AMPLITUDE = 1600.0;

  // converter: a tone, one group a clock on the clock of the current mode
  logic use_b = 1'b0;
  logic traffic = 1'b0;
  logic launch_b = 1'b0;
  int   sample_group = 0;
  logic [11:0] tone [1024];

  initial begin
    for (int n = 0; n < 1024; n++)
      tone[n] = 12'(int'($floor(TONE_AMPLITUDE * $sin(2.0 * 3.14159265358979 * TONE_BIN * n / 1024.0) + 0.5)));
  end

  task automatic converter_step(input logic from_b);
    #(from_b ? LAUNCH_B : LAUNCH_A);
    adc_valid = traffic;
    launch_b = from_b;
    for (int k = 0; k < 4; k++)
      adc_data[12*k +: 12] = tone[(4 * sample_group + k) % 1024];
    sample_group++;
  endtask

  always @(posedge clk_a)
    if (!use_b)
      converter_step(1'b0);

  always @(posedge clk_b)
    if (use_b)
      converter_step(1'b1);
