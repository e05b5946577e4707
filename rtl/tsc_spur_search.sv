// Spur search over the averaged power bins of a finished set.
// Bins 0 to 511 stream through a three-bin window one a clock; a bin above its lower neighbour and not
// below its upper one is a local peak and goes into the sorted eight-entry list in a single-cycle
// compare and insert. Along the way it sums the power outside the reference tone's main lobe and takes
// the reference bin's own power and peak test for the estimator.
module tsc_spur_search
  import tsc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         chain_abort,
  input  logic                         loop_enable,

  input  logic                         set_done,
  input  logic [8:0]                   set_ref_bin,

  output logic                         pow_rd_en,
  output logic [7:0]                   pow_rd_addr,
  input  logic [63:0]                  pow_rd_data,

  output logic                         list_done,
  output logic [LIST_ENTRIES-1:0]      list_valid,
  output logic [LIST_ENTRIES*9-1:0]    list_bin,
  output logic [LIST_ENTRIES*32-1:0]   list_power,
  output logic [40:0]                  power_sum,
  output logic [31:0]                  ref_power,
  output logic                         ref_peak,

  output logic                         busy
);

  localparam int LAST_READ = 510;
  localparam int FIRST_CENTRE = 4;
  localparam int LAST_CENTRE = 513;
  localparam int LAST_INSERT = 514;

  logic       stop;
  logic       active;
  logic [9:0] step;

  assign stop = chain_abort || !loop_enable;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      active <= 1'b0;
    end else if (set_done) begin
      active <= 1'b1;
    end else if (step == 10'(LAST_INSERT)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      step <= '0;
    end else begin
      step <= step + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      list_done <= 1'b0;
    end else begin
      list_done <= active && (step == 10'(LAST_INSERT));
    end
  end

  assign busy = active || list_done;

  // word reads, two bins a word; the upper bin waits a cycle
  logic [31:0] upper;

  assign pow_rd_en = active && !step[0] && (step <= 10'(LAST_READ));
  assign pow_rd_addr = step[8:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      upper <= '0;
    end else if (active && step[0]) begin
      upper <= pow_rd_data[63:32];
    end
  end

  // three-bin window: newest, centre, oldest
  logic [31:0] newest;
  logic [31:0] centre;
  logic [31:0] oldest;
  logic [9:0]  newest_bin;
  logic [9:0]  centre_bin;

  assign newest_bin = step - 10'd2;
  assign centre_bin = step - 10'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest <= '0;
      centre <= '0;
      oldest <= '0;
    end else begin
      newest <= step[0] ? pow_rd_data[31:0] : upper;
      centre <= newest;
      oldest <= centre;
    end
  end

  // candidate
  logic        candidate;
  logic [31:0] candidate_power;
  logic [8:0]  candidate_bin;
  logic        in_range;

  assign in_range = active && (step >= 10'(FIRST_CENTRE)) && (step <= 10'(LAST_CENTRE));

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 1'b0;
      candidate_power <= '0;
      candidate_bin <= '0;
    end else begin
      candidate <= in_range && (centre > oldest) && (centre >= newest);
      candidate_power <= centre;
      candidate_bin <= centre_bin[8:0];
    end
  end

  // compare and insert; a new entry goes behind entries of equal power
  logic [31:0]             entry_power [LIST_ENTRIES];
  logic [8:0]              entry_bin [LIST_ENTRIES];
  logic [LIST_ENTRIES-1:0] above;

  always_comb begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      above[i] = !list_valid[i] || (candidate_power > entry_power[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= '0;
      for (int i = 0; i < LIST_ENTRIES; i++) begin
        entry_power[i] <= '0;
        entry_bin[i] <= '0;
      end
    end else if (set_done) begin
      list_valid <= '0;
      for (int i = 0; i < LIST_ENTRIES; i++) begin
        entry_power[i] <= '0;
        entry_bin[i] <= '0;
      end
    end else if (candidate) begin
      if (above[0]) begin
        list_valid[0] <= 1'b1;
        entry_power[0] <= candidate_power;
        entry_bin[0] <= candidate_bin;
      end
      for (int i = 1; i < LIST_ENTRIES; i++) begin
        if (above[i - 1]) begin
          list_valid[i] <= list_valid[i - 1];
          entry_power[i] <= entry_power[i - 1];
          entry_bin[i] <= entry_bin[i - 1];
        end else if (above[i]) begin
          list_valid[i] <= 1'b1;
          entry_power[i] <= candidate_power;
          entry_bin[i] <= candidate_bin;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      list_bin[i*9+:9] = entry_bin[i];
      list_power[i*32+:32] = entry_power[i];
    end
  end

  // power outside the reference main lobe
  logic [9:0] lobe_low;
  logic [9:0] lobe_high;
  logic       in_lobe;
  logic       newest_valid;

  assign lobe_low = {1'b0, set_ref_bin} - 10'd2;
  assign lobe_high = {1'b0, set_ref_bin} + 10'd2;
  assign in_lobe = ($signed({1'b0, newest_bin}) >= $signed({lobe_low[9], lobe_low}))
                   && (newest_bin <= lobe_high);
  assign newest_valid = active && (step >= 10'd2) && (step <= 10'(LAST_CENTRE));

  always_ff @(posedge clk) begin
    if (rst || set_done) begin
      power_sum <= '0;
    end else if (newest_valid && !in_lobe) begin
      power_sum <= power_sum + 41'(newest);
    end
  end

  // reference bin
  logic [32:0] centre_double;

  assign centre_double = {centre, 1'b0};

  always_ff @(posedge clk) begin
    if (rst || set_done) begin
      ref_power <= '0;
      ref_peak <= 1'b0;
    end else if (in_range && (centre_bin[8:0] == set_ref_bin)) begin
      ref_power <= centre;
      ref_peak <= (centre_double >= 33'(oldest)) && (centre_double >= 33'(newest));
    end
  end

endmodule
