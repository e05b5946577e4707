// Rate-switch sequence in the core domain.
//
// A request that differs from the rate in use drops the output, aborts the
// background chain, raises the flush and turns the clock mux over, and the
// core clock stops until the new source opens. Once the mux status shows the
// new source open, the rate in use changes, the new mode's skew bank is
// loaded, and after 8 settling cycles the flush is released and the output
// enabled. A request written during a switch waits in the register file and
// is taken when the sequence returns to idle.
module tsc_switch_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic rate_b,
  input  logic open_a,
  input  logic open_b,
  output logic select_b,
  output logic mode,
  output logic switching,
  output logic output_enable,
  output logic flush,
  output logic chain_abort,
  output logic bank_load,
  output logic switch_done
);

  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_SOURCE,
    SETTLE
  } state_t;

  state_t state;
  logic [2:0] settle_count;
  logic open_a_core;
  logic open_b_core;
  logic new_source_open;

  // mux status into the core domain
  tsc_sync u_sync_open_a (
    .clk (clk),
    .rst (rst),
    .d   (open_a),
    .q   (open_a_core)
  );

  tsc_sync u_sync_open_b (
    .clk (clk),
    .rst (rst),
    .d   (open_b),
    .q   (open_b_core)
  );

  assign new_source_open = select_b ? open_b_core : open_a_core;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      settle_count <= '0;
      select_b <= 1'b0;
      mode <= 1'b0;
      switching <= 1'b0;
      output_enable <= 1'b1;
      flush <= 1'b0;
      chain_abort <= 1'b0;
      bank_load <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      chain_abort <= 1'b0;
      bank_load <= 1'b0;
      switch_done <= 1'b0;
      case (state)
        IDLE: begin
          if (rate_b != mode) begin
            state <= WAIT_SOURCE;
            select_b <= rate_b;
            switching <= 1'b1;
            output_enable <= 1'b0;
            flush <= 1'b1;
            chain_abort <= 1'b1;
          end
        end
        WAIT_SOURCE: begin
          if (new_source_open) begin
            state <= SETTLE;
            settle_count <= '0;
            mode <= select_b;
            bank_load <= 1'b1;
          end
        end
        default: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= IDLE;
            switching <= 1'b0;
            output_enable <= 1'b1;
            flush <= 1'b0;
            switch_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
