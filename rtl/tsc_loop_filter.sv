// Loop filter: integrates each estimate into the skew bank of its rate mode and loads new weights.
// An accepted estimate adds mu * estimate to every channel (mu = 2^-(GAIN+1), rounded) and clamps.
// Every change of the bank in use restarts the weight calculation, and the result goes to the lanes at
// the next capture block boundary, or at once after a bank load request or while the loop is disabled.
// A load that waits for a block boundary when the loop is disabled is made at once.
module tsc_loop_filter
  import tsc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              mode,
  input  logic                              loop_enable,
  input  logic                              hold,
  input  logic [2:0]                        gain,
  input  logic                              chain_abort,
  input  logic                              bank_load,
  input  logic                              block_start,

  input  logic                              estimate_valid,
  input  logic [63:0]                       estimate,
  input  logic                              estimate_mode,

  input  logic                              host_req,
  input  logic                              host_write,
  input  logic [HOST_ADDR_BITS-1:0]         host_addr,
  input  logic [31:0]                       host_wdata,
  output logic                              host_ack,
  output logic                              host_error,
  output logic [31:0]                       host_rdata,

  output logic                              weight_load,
  output logic [TERMS*LANES*WEIGHT_BITS-1:0] weight_data,

  output logic                              busy
);

  localparam logic signed [17:0] CLAMP_HIGH = 18'sd31457;
  localparam logic signed [17:0] CLAMP_LOW = -18'sd31457;

  logic signed [SKEW_BITS-1:0] bank [2][LANES];

  // gain step
  logic                 step_valid;
  logic                 step_mode;
  logic signed [16:0]   step [LANES];
  logic signed [16:0]   rounded [LANES];
  logic                 accept;

  assign accept = estimate_valid && loop_enable && !hold && !chain_abort && (estimate_mode == mode);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rounded[k] = 17'($signed(estimate[k*16+:16])) + (17'sd1 <<< gain);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || chain_abort || !loop_enable) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_mode <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        step[k] <= '0;
      end
    end else if (accept) begin
      step_mode <= mode;
      for (int k = 0; k < LANES; k++) begin
        step[k] <= rounded[k] >>> ({1'b0, gain} + 4'd1);
      end
    end
  end

  // host access
  logic        host_pending;
  logic        host_bank;
  logic        host_weight;
  logic        host_bank_write;
  logic        host_mode;
  logic [1:0]  host_channel;
  logic [2:0]  host_term;

  assign host_pending = host_req && !host_ack;
  assign host_bank = host_addr[HOST_ADDR_BITS-1:3] == '0;
  assign host_weight = (host_addr[HOST_ADDR_BITS-1:5] == '0) && (host_addr[4] != host_addr[3]);
  assign host_bank_write = host_pending && host_write && host_bank;
  assign host_mode = host_addr[2];
  assign host_channel = host_addr[1:0];
  assign host_term = host_addr[4:2] - 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_ack <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_ack <= host_pending;
      host_error <= host_pending && !host_bank && !host_weight;
      if (host_pending && host_bank) begin
        host_rdata <= {16'd0, bank[host_mode][host_channel]};
      end else if (host_pending && host_weight && (32'(host_term) < TERMS)) begin
        host_rdata <= {16'd0, weight_data[(32'(host_term)*LANES+32'(host_channel))*WEIGHT_BITS+:WEIGHT_BITS]};
      end else begin
        host_rdata <= '0;
      end
    end
  end

  // banks; a host write wins over the loop's update of the same channel
  logic signed [17:0]          sum [LANES];
  logic signed [SKEW_BITS-1:0] updated [LANES];
  logic signed [17:0]          written_wide;
  logic signed [SKEW_BITS-1:0] written;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sum[k] = 18'(bank[step_mode][k]) + 18'(step[k]);
      if (sum[k] > CLAMP_HIGH) begin
        updated[k] = 16'(CLAMP_HIGH);
      end else if (sum[k] < CLAMP_LOW) begin
        updated[k] = 16'(CLAMP_LOW);
      end else begin
        updated[k] = 16'(sum[k]);
      end
    end
  end

  assign written_wide = 18'($signed(host_wdata[15:0]));

  always_comb begin
    if (written_wide > CLAMP_HIGH) begin
      written = 16'(CLAMP_HIGH);
    end else if (written_wide < CLAMP_LOW) begin
      written = 16'(CLAMP_LOW);
    end else begin
      written = host_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < LANES; k++) begin
          bank[m][k] <= '0;
        end
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        for (int k = 0; k < LANES; k++) begin
          if (host_bank_write && (host_mode == m[0]) && (host_channel == k[1:0])) begin
            bank[m][k] <= written;
          end else if (step_valid && (step_mode == m[0])) begin
            bank[m][k] <= updated[k];
          end
        end
      end
    end
  end

  // weight calculation of the bank in use
  logic        changed;
  logic        calc_start;
  logic        calc_done;
  logic        calc_busy;
  logic        calc_again;
  logic        ready;
  logic        mode_q;
  logic [63:0] calc_skew;
  logic [TERMS*LANES*WEIGHT_BITS-1:0] calc_weights;

  assign changed = (step_valid && (step_mode == mode)) || (host_bank_write && (host_mode == mode)) || bank_load;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      calc_skew[k*16+:16] = bank[mode][k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      calc_start <= 1'b0;
      calc_busy <= 1'b0;
      calc_again <= 1'b0;
      ready <= 1'b0;
      mode_q <= 1'b0;
    end else begin
      mode_q <= mode;
      calc_start <= 1'b0;
      // The end of a calculation is taken first: a change in the same cycle
      // starts the next one at once.
      if (calc_done && (calc_again || changed)) begin
        calc_start <= 1'b1;
        calc_again <= 1'b0;
      end else if (calc_done) begin
        calc_busy <= 1'b0;
      end else if (changed && !calc_busy) begin
        calc_start <= 1'b1;
        calc_busy <= 1'b1;
      end else if (changed) begin
        calc_again <= 1'b1;
      end
      if (changed || (mode != mode_q)) begin
        ready <= 1'b0;
      end else if (calc_done && !calc_again) begin
        ready <= 1'b1;
      end
    end
  end

  tsc_weight_calc u_weight_calc (
    .clk    (clk),
    .rst    (rst),
    .start  (calc_start),
    .skew   (calc_skew),
    .done   (calc_done),
    .weights(calc_weights)
  );

  // loads
  logic load_now;
  logic pending;
  logic armed;
  logic load;

  assign load = ready && !changed && (load_now || armed || (pending && block_start));

  always_ff @(posedge clk) begin
    if (rst) begin
      load_now <= 1'b0;
      pending <= 1'b0;
      armed <= 1'b0;
    end else if (bank_load) begin
      load_now <= 1'b1;
      pending <= 1'b0;
      armed <= 1'b0;
    end else if (chain_abort) begin
      load_now <= 1'b0;
      pending <= 1'b0;
      armed <= 1'b0;
    end else if (load) begin
      load_now <= 1'b0;
      pending <= 1'b0;
      armed <= 1'b0;
    end else begin
      // With the loop disabled a change loads at once, and so does a load
      // that waited for a block boundary when LOOP_EN was cleared.
      if (!loop_enable && (changed || pending || armed)) begin
        load_now <= 1'b1;
      end
      if (!loop_enable) begin
        pending <= 1'b0;
        armed <= 1'b0;
      end else begin
        if (changed) begin
          pending <= 1'b1;
        end
        if ((pending || changed) && block_start) begin
          armed <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_load <= 1'b0;
      weight_data <= '0;
    end else begin
      weight_load <= load;
      if (load) begin
        weight_data <= calc_weights;
      end
    end
  end

  assign busy = pending || armed || step_valid;

endmodule
