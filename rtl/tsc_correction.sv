// Correction path: input registers, window, four filter lanes, the general
// multipliers and the output stage
module tsc_correction
  import tsc_pkg::*;
  import tsc_coeff_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                adc_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]        adc_data,
  input  logic                                flush,
  input  logic                                output_enable,
  input  logic                                weight_load,
  input  logic [TERMS*LANES*WEIGHT_BITS-1:0]  weight_data,
  output logic                                dout_valid,
  output logic [LANES*OUT_BITS-1:0]           dout_data,
  output logic                                corr_valid,
  output logic [LANES*OUT_BITS-1:0]           corr_data,
  output logic                                raw_valid,
  output logic [LANES*SAMPLE_BITS-1:0]        raw_data
);

  localparam int UB = u_bits(TERMS);
  localparam int PB = product_bits(TERMS);

  logic                                                   group_valid;
  logic [LANES*SAMPLE_BITS-1:0]                           group_data;
  logic [X_POSITION+SPAN_GROUPS:0][LANES*SAMPLE_BITS-1:0] taps;
  logic [LANES*SAMPLE_BITS-1:0]                           centre;
  logic                                                   centre_valid;
  logic [LANES-1:0][2:0][UB-1:0]                          u_history;
  logic [2:0][LANES-1:0][UB-1:0]                          u_window;
  logic [LANES-1:0][TERMS-1:0][z_bits(0)-1:0]             z;
  logic [LANES-1:0][TERMS-1:0][PB-1:0]                    products;

  tsc_input u_input (
    .clk         (clk),
    .rst         (rst),
    .adc_valid   (adc_valid),
    .adc_data    (adc_data),
    .flush       (flush),
    .group_valid (group_valid),
    .group_data  (group_data),
    .raw_valid   (raw_valid),
    .raw_data    (raw_data)
  );

  tsc_window u_window_groups (
    .clk          (clk),
    .rst          (rst),
    .flush        (flush),
    .group_valid  (group_valid),
    .group_data   (group_data),
    .raw_valid    (raw_valid),
    .raw_data     (raw_data),
    .taps         (taps),
    .centre       (centre),
    .centre_valid (centre_valid)
  );

  // midpoint samples of every lane, by age
  for (genvar a = 0; a < 3; a++) begin : g_u_age
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign u_window[a][l] = u_history[l][a];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    tsc_filter_lane #(
      .LANE (k)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .taps      (taps),
      .u_window  (u_window),
      .u_history (u_history[k]),
      .z         (z[k])
    );

    for (genvar t = 0; t < TERMS; t++) begin : g_term
      tsc_weight_mult #(
        .TERM (t)
      ) u_mult (
        .clk         (clk),
        .rst         (rst),
        .weight_load (weight_load),
        .weight_data (weight_data[(LANES*t+k)*WEIGHT_BITS +: WEIGHT_BITS]),
        .z           (z[k][t]),
        .product     (products[k][t])
      );
    end
  end

  tsc_output u_output (
    .clk           (clk),
    .rst           (rst),
    .output_enable (output_enable),
    .centre        (centre),
    .centre_valid  (centre_valid),
    .products      (products),
    .dout_valid    (dout_valid),
    .dout_data     (dout_data),
    .corr_valid    (corr_valid),
    .corr_data     (corr_data)
  );

endmodule
