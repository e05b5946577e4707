// Lookahead window of sample groups for the filter lanes, with the span valid
// and the centre group for the output stage.  Position p holds the group that
// the port registers took p edges ago; positions 0 and 1 come from tsc_input.
// A group is valid for output only when all 2*SPAN_GROUPS+1 groups around it
// were valid, and a flush clears every valid bit still in the window.
module tsc_window
  import tsc_pkg::*;
  import tsc_coeff_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic                                                 flush,
  input  logic                                                 group_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]                         group_data,
  input  logic                                                 raw_valid,
  input  logic [LANES*SAMPLE_BITS-1:0]                         raw_data,
  output logic [X_POSITION+SPAN_GROUPS:0][LANES*SAMPLE_BITS-1:0] taps,
  output logic [LANES*SAMPLE_BITS-1:0]                         centre,
  output logic                                                 centre_valid
);

  localparam int SPAN = 2 * SPAN_GROUPS + 1;
  localparam int VALID_DELAY = CENTRE_POSITION - SPAN_GROUPS;

  logic [WINDOW_GROUPS-1:0][LANES*SAMPLE_BITS-1:0] groups;
  logic [WINDOW_GROUPS-1:2][LANES*SAMPLE_BITS-1:0] delayed;
  logic [SPAN-1:0]                                 valid;
  logic [SPAN-1:2]                                 valid_delayed;
  logic [VALID_DELAY-1:0]                          span_valid;

  assign groups = {delayed, raw_data, group_data};
  assign valid = {valid_delayed, raw_valid, group_valid};

  // group delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      delayed <= '0;
    end else begin
      delayed <= groups[WINDOW_GROUPS-2:1];
    end
  end

  // valid bits of the span
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      valid_delayed <= '0;
    end else begin
      valid_delayed <= valid[SPAN-2:1];
    end
  end

  // span valid of the group at position SPAN_GROUPS, carried to the centre position
  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= '0;
    end else begin
      span_valid <= {span_valid[VALID_DELAY-2:0], &valid};
    end
  end

  assign taps = groups[X_POSITION+SPAN_GROUPS:0];
  assign centre = groups[CENTRE_POSITION];
  assign centre_valid = span_valid[VALID_DELAY-1];

endmodule
