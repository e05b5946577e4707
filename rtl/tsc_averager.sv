// Averager of power and tone-referenced bins over one set of blocks.
// After each FFT block it reads the reference bin, then streams bins 0 to 511 one a clock through the
// products, and each averager SRAM alternates a read of the old word with a write of the new one.
// Products are shifted down by ceil(log2(blocks)) so that a whole set fits the 32-bit words, and by
// twice the block's exponent deficit against the set's scale. A block one exponent above the scale
// raises it and halves the old words twice as they pass; a larger jump starts a new set. A block that
// is stale when it arrives, or turns stale before its bins are released, ends the set in progress.
module tsc_averager
  import tsc_pkg::*;
#(
  parameter int BIN_READ_LATENCY = 3
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      chain_abort,
  input  logic                      loop_enable,
  input  logic [6:0]                blocks,
  input  logic                      ref_manual,
  input  logic [8:0]                ref_bin,

  input  logic                      fft_done,
  input  logic [3:0]                fft_exponent,
  input  logic                      fft_stale,
  input  logic                      fft_mode,
  output logic                      bins_released,
  output logic                      bin_rd_en,
  output logic [BIN_BITS-1:0]       bin_rd_index,
  input  logic [31:0]               bin_rd_data,

  input  logic                      list_ready,
  input  logic                      list_mode,
  input  logic                      next_ref_found,
  input  logic [8:0]                next_ref_bin,
  input  logic                      search_busy,
  input  logic                      estimator_busy,

  output logic                      set_done,
  output logic                      set_mode,
  output logic [1:0]                set_ref_state,
  output logic [8:0]                set_ref_bin,

  input  logic                      pow_rd_en,
  input  logic [7:0]                pow_rd_addr,
  output logic [63:0]               pow_rd_data,
  input  logic                      cpx_rd_en,
  input  logic [8:0]                cpx_rd_bin,
  output logic [63:0]               cpx_rd_data,

  input  logic                      host_req,
  input  logic                      host_write,
  input  logic [HOST_ADDR_BITS-1:0] host_addr,
  input  logic [31:0]               host_wdata,
  output logic                      host_ack,
  output logic                      host_error,
  output logic [31:0]               host_rdata,

  output logic                      busy
);

  localparam logic [1:0] REF_NONE  = 2'd0;
  localparam logic [1:0] REF_LOST  = 2'd1;
  localparam logic [1:0] REF_VALID = 2'd2;

  // a reference above the correction filter's band would drive the skew the wrong way
  localparam int REF_LIMIT = tsc_coeff_pkg::band_percent(TERMS) * 512 / 100;

  // pass schedule: bin k is issued at step 1+k and its contribution sits in stage E at step FIRST_SUM+k
  localparam int FIRST_SUM = BIN_READ_LATENCY + 6;
  localparam int BINS_ISSUED = 512;
  localparam int LAST_ISSUE = BINS_ISSUED;
  localparam int LAST_DATA = BINS_ISSUED + BIN_READ_LATENCY;
  localparam int LAST_WRITE = FIRST_SUM + BINS_ISSUED;

  typedef enum logic [1:0] {
    IDLE,
    START,
    PASS
  } state_t;

  state_t state;
  logic   stop;

  assign stop = chain_abort || !loop_enable;

  // waiting block
  logic       pend;
  logic [3:0] pend_exponent;
  logic       pend_mode;
  logic       take;

  // the set's words and reference stay put from set_done until the estimator is done
  assign take = (state == IDLE) && pend && !set_done && !search_busy && !estimator_busy && !stop;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      pend <= 1'b0;
    end else if (fft_done && !fft_stale) begin
      pend <= 1'b1;
    end else if (take) begin
      pend <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_exponent <= '0;
      pend_mode <= 1'b0;
    end else if (fft_done && !fft_stale) begin
      pend_exponent <= fft_exponent;
      pend_mode <= fft_mode;
    end
  end

  // set state
  logic       set_active;
  logic [6:0] set_count;
  logic [6:0] set_blocks;
  logic [2:0] set_shift;
  logic [3:0] set_exponent;
  logic       new_set;
  logic [6:0] blocks_used;
  logic [2:0] blocks_shift;
  logic       manual_guard;
  logic       last_block;
  logic       pass_end;
  logic       pass_stale;

  assign new_set = !set_active || (pend_mode != set_mode) || ({1'b0, pend_exponent} > ({1'b0, set_exponent} + 5'd1));

  always_comb begin
    if (blocks == 7'd0) begin
      blocks_used = 7'd1;
    end else if (blocks > 7'd64) begin
      blocks_used = 7'd64;
    end else begin
      blocks_used = blocks;
    end
  end

  always_comb begin
    if (blocks_used > 7'd32) begin
      blocks_shift = 3'd6;
    end else if (blocks_used > 7'd16) begin
      blocks_shift = 3'd5;
    end else if (blocks_used > 7'd8) begin
      blocks_shift = 3'd4;
    end else if (blocks_used > 7'd4) begin
      blocks_shift = 3'd3;
    end else if (blocks_used > 7'd2) begin
      blocks_shift = 3'd2;
    end else if (blocks_used > 7'd1) begin
      blocks_shift = 3'd1;
    end else begin
      blocks_shift = 3'd0;
    end
  end

  assign manual_guard = (ref_bin[6:0] <= 7'd2) || (ref_bin[6:0] >= 7'd126) || (ref_bin > 9'(REF_LIMIT));
  assign last_block = (set_count + 7'd1) == set_blocks;

  always_ff @(posedge clk) begin
    if (rst || stop || (fft_done && fft_stale)) begin
      set_active <= 1'b0;
      set_count <= '0;
    end else if (take && new_set) begin
      set_active <= 1'b1;
      set_count <= '0;
    end else if (pass_end && pass_stale) begin
      set_active <= 1'b0;
      set_count <= '0;
    end else if (pass_end) begin
      set_active <= !last_block;
      set_count <= set_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_mode <= 1'b0;
      set_blocks <= 7'd1;
      set_shift <= '0;
      set_ref_bin <= '0;
      set_ref_state <= REF_NONE;
    end else if (take && new_set) begin
      set_mode <= pend_mode;
      set_blocks <= blocks_used;
      set_shift <= blocks_shift;
      if (ref_manual) begin
        set_ref_bin <= ref_bin;
        set_ref_state <= manual_guard ? REF_LOST : REF_VALID;
      end else if (list_ready && (list_mode == pend_mode)) begin
        set_ref_bin <= next_ref_found ? next_ref_bin : 9'd0;
        set_ref_state <= next_ref_found ? REF_VALID : REF_LOST;
      end else begin
        set_ref_bin <= 9'd0;
        set_ref_state <= REF_NONE;
      end
    end
  end

  // block scale against the set's scale
  logic       first;
  logic       rescale;
  logic [5:0] new_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      rescale <= 1'b0;
      new_shift <= '0;
      set_exponent <= '0;
    end else if (take) begin
      first <= new_set;
      rescale <= 1'b0;
      if (new_set) begin
        new_shift <= {3'd0, blocks_shift};
        set_exponent <= pend_exponent;
      end else if (pend_exponent > set_exponent) begin
        rescale <= 1'b1;
        new_shift <= {3'd0, set_shift};
        set_exponent <= pend_exponent;
      end else begin
        new_shift <= {1'b0, set_exponent - pend_exponent, 1'b0} + {3'd0, set_shift};
      end
    end
  end

  // pass sequence
  logic [9:0] step;

  assign pass_end = (state == PASS) && (step == 10'(LAST_WRITE));

  // the FFT holds fft_stale until bins_released, and a load during the pass can still raise it
  always_ff @(posedge clk) begin
    if (rst || (state != PASS)) begin
      pass_stale <= 1'b0;
    end else if (step == 10'(LAST_DATA + 1)) begin
      pass_stale <= fft_stale;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= START;
          end
        end
        START: begin
          state <= PASS;
        end
        PASS: begin
          if (pass_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state != PASS)) begin
      step <= '0;
    end else begin
      step <= step + 10'd1;
    end
  end

  // a stale block, or any block while the chain is stopped, is released at once
  always_ff @(posedge clk) begin
    if (rst) begin
      set_done <= 1'b0;
      bins_released <= 1'b0;
    end else begin
      set_done <= pass_end && last_block && !pass_stale && !stop;
      bins_released <= ((state == PASS) && (step == 10'(LAST_DATA)) && !stop) || (fft_done && (fft_stale || stop));
    end
  end

  // bin reads
  assign bin_rd_en = (state == PASS) && (step <= 10'(LAST_ISSUE));
  assign bin_rd_index = (step == 10'd0) ? {1'b0, set_ref_bin} : step - 10'd1;

  // mirrored images of the reference tone take X[k] X[ref]
  logic [9:0] mirror_low;
  logic [9:0] mirror_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      mirror_low <= '0;
      mirror_high <= '0;
    end else if (state == START) begin
      mirror_low <= 10'd512 - {1'b0, set_ref_bin};
      mirror_high <= set_ref_bin[8] ? (10'd768 - {1'b0, set_ref_bin}) : (10'd256 - {1'b0, set_ref_bin});
    end
  end

  // stage A: bins in; the reference keeps its nine leading bits, which is plenty for a phase reference
  logic signed [15:0] ref_re;
  logic signed [15:0] ref_im;
  logic signed [8:0]  ref_re_short;
  logic signed [8:0]  ref_im_short;
  logic [2:0]         ref_shift;
  logic [2:0]         ref_shift_next;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic               x_mirror;
  logic [9:0]         data_bin;
  logic [15:0]        ref_spread;

  assign data_bin = step - 10'(BIN_READ_LATENCY + 1);

  // bits that differ from the sign, in either part
  assign ref_spread = (bin_rd_data[15:0] ^ {16{bin_rd_data[15]}}) | (bin_rd_data[31:16] ^ {16{bin_rd_data[31]}});

  always_comb begin
    if (ref_spread[14]) begin
      ref_shift_next = 3'd7;
    end else if (ref_spread[13]) begin
      ref_shift_next = 3'd6;
    end else if (ref_spread[12]) begin
      ref_shift_next = 3'd5;
    end else if (ref_spread[11]) begin
      ref_shift_next = 3'd4;
    end else if (ref_spread[10]) begin
      ref_shift_next = 3'd3;
    end else if (ref_spread[9]) begin
      ref_shift_next = 3'd2;
    end else if (ref_spread[8]) begin
      ref_shift_next = 3'd1;
    end else begin
      ref_shift_next = 3'd0;
    end
  end

  assign ref_re = bin_rd_data[15:0];
  assign ref_im = bin_rd_data[31:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_re_short <= '0;
      ref_im_short <= '0;
      ref_shift <= '0;
    end else if ((state == PASS) && (step == 10'(BIN_READ_LATENCY))) begin
      ref_re_short <= 9'(ref_re >>> ref_shift_next);
      ref_im_short <= 9'(ref_im >>> ref_shift_next);
      ref_shift <= ref_shift_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_re <= '0;
      x_im <= '0;
      x_mirror <= 1'b0;
    end else begin
      x_re <= bin_rd_data[15:0];
      x_im <= bin_rd_data[31:16];
      x_mirror <= (data_bin == mirror_low) || (data_bin == mirror_high);
    end
  end

  // stage B: with x split into a signed upper byte h and an unsigned lower byte l, the squares as
  // h*h, h*l and l*l, and the cross products with the short reference as h*r and l*r
  logic signed [7:0]  re_high;
  logic signed [8:0]  re_low;
  logic signed [7:0]  im_high;
  logic signed [8:0]  im_low;
  logic        [14:0] re_hh;
  logic signed [16:0] re_hl;
  logic        [15:0] re_ll;
  logic        [14:0] im_hh;
  logic signed [16:0] im_hl;
  logic        [15:0] im_ll;
  logic signed [16:0] re_ref_re_high;
  logic signed [17:0] re_ref_re_low;
  logic signed [16:0] im_ref_im_high;
  logic signed [17:0] im_ref_im_low;
  logic signed [16:0] im_ref_re_high;
  logic signed [17:0] im_ref_re_low;
  logic signed [16:0] re_ref_im_high;
  logic signed [17:0] re_ref_im_low;
  logic               b_mirror;

  assign re_high = x_re[15:8];
  assign re_low = {1'b0, x_re[7:0]};
  assign im_high = x_im[15:8];
  assign im_low = {1'b0, x_im[7:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      re_hh <= '0;
      re_hl <= '0;
      re_ll <= '0;
      im_hh <= '0;
      im_hl <= '0;
      im_ll <= '0;
      re_ref_re_high <= '0;
      re_ref_re_low <= '0;
      im_ref_im_high <= '0;
      im_ref_im_low <= '0;
      im_ref_re_high <= '0;
      im_ref_re_low <= '0;
      re_ref_im_high <= '0;
      re_ref_im_low <= '0;
      b_mirror <= 1'b0;
    end else begin
      re_hh <= 15'(re_high * re_high);
      re_hl <= 17'(re_high * re_low);
      re_ll <= x_re[7:0] * x_re[7:0];
      im_hh <= 15'(im_high * im_high);
      im_hl <= 17'(im_high * im_low);
      im_ll <= x_im[7:0] * x_im[7:0];
      re_ref_re_high <= 17'(re_high * ref_re_short);
      re_ref_re_low <= 18'(re_low * ref_re_short);
      im_ref_im_high <= 17'(im_high * ref_im_short);
      im_ref_im_low <= 18'(im_low * ref_im_short);
      im_ref_re_high <= 17'(im_high * ref_re_short);
      im_ref_re_low <= 18'(im_low * ref_re_short);
      re_ref_im_high <= 17'(re_high * ref_im_short);
      re_ref_im_low <= 18'(re_low * ref_im_short);
      b_mirror <= x_mirror;
    end
  end

  // stage C: partial sums of the squares and the four cross products
  logic signed [25:0] re_ref_re_sum;
  logic signed [25:0] im_ref_im_sum;
  logic signed [25:0] im_ref_re_sum;
  logic signed [25:0] re_ref_im_sum;
  logic signed [32:0] re_square_sum;
  logic signed [32:0] im_square_sum;
  logic signed [25:0] re_ref_re;
  logic signed [25:0] im_ref_im;
  logic signed [25:0] im_ref_re;
  logic signed [25:0] re_ref_im;
  logic        [31:0] re_square;
  logic        [31:0] im_square;
  logic               c_mirror;

  assign re_square_sum = $signed({2'd0, re_hh, 16'd0}) + $signed({{7{re_hl[16]}}, re_hl, 9'd0}) + $signed({17'd0, re_ll});
  assign im_square_sum = $signed({2'd0, im_hh, 16'd0}) + $signed({{7{im_hl[16]}}, im_hl, 9'd0}) + $signed({17'd0, im_ll});

  assign re_ref_re_sum = {re_ref_re_high[16], re_ref_re_high, 8'd0} + 26'(re_ref_re_low);
  assign im_ref_im_sum = {im_ref_im_high[16], im_ref_im_high, 8'd0} + 26'(im_ref_im_low);
  assign im_ref_re_sum = {im_ref_re_high[16], im_ref_re_high, 8'd0} + 26'(im_ref_re_low);
  assign re_ref_im_sum = {re_ref_im_high[16], re_ref_im_high, 8'd0} + 26'(re_ref_im_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      re_square <= '0;
      im_square <= '0;
      re_ref_re <= '0;
      im_ref_im <= '0;
      im_ref_re <= '0;
      re_ref_im <= '0;
      c_mirror <= 1'b0;
    end else begin
      re_square <= re_square_sum[31:0];
      im_square <= im_square_sum[31:0];
      re_ref_re <= re_ref_re_sum;
      im_ref_im <= im_ref_im_sum;
      im_ref_re <= im_ref_re_sum;
      re_ref_im <= re_ref_im_sum;
      c_mirror <= b_mirror;
    end
  end

  // stage D: power and cross products, the latter scaled back to the reference's own size
  logic signed [25:0] cross_re_short;
  logic signed [25:0] cross_im_short;
  logic        [31:0] power;
  logic signed [32:0] cross_re;
  logic signed [32:0] cross_im;

  always_comb begin
    if (c_mirror) begin
      cross_re_short = re_ref_re - im_ref_im;
      cross_im_short = im_ref_re + re_ref_im;
    end else begin
      cross_re_short = re_ref_re + im_ref_im;
      cross_im_short = im_ref_re - re_ref_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power <= '0;
      cross_re <= '0;
      cross_im <= '0;
    end else begin
      power <= re_square + im_square;
      cross_re <= 33'(cross_re_short) <<< ref_shift;
      cross_im <= 33'(cross_im_short) <<< ref_shift;
    end
  end

  // stage E: saturate and scale
  logic signed [31:0] cross_re_sat;
  logic signed [31:0] cross_im_sat;
  logic        [31:0] add_power;
  logic signed [31:0] add_re;
  logic signed [31:0] add_im;
  logic        [31:0] hold_power;

  always_comb begin
    if (cross_re[32] != cross_re[31]) begin
      cross_re_sat = cross_re[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end else begin
      cross_re_sat = cross_re[31:0];
    end
  end

  always_comb begin
    if (cross_im[32] != cross_im[31]) begin
      cross_im_sat = cross_im[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end else begin
      cross_im_sat = cross_im[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_power <= '0;
      add_re <= '0;
      add_im <= '0;
      hold_power <= '0;
    end else begin
      add_power <= power >> new_shift;
      add_re <= cross_re_sat >>> new_shift;
      add_im <= cross_im_sat >>> new_shift;
      hold_power <= add_power;
    end
  end

  // SRAM schedule, with bin k's contribution in stage E at step FIRST_SUM+k and word m:
  //   u_avg_even read at FIRST_SUM+2m-2, written at FIRST_SUM+2m+1
  //   u_avg_odd and u_avg_pow read at FIRST_SUM+2m-1, written at FIRST_SUM+2m+2
  // so every SRAM alternates reads and writes, and one old and one new complex word serve both banks.
  logic [9:0] slot;
  logic       in_slots;
  logic       even_read;
  logic       odd_read;
  logic       even_write;
  logic       odd_write;
  logic [7:0] read_word;
  logic [7:0] even_write_word;
  logic [7:0] odd_write_word;

  assign slot = step - 10'(FIRST_SUM - 2);
  assign in_slots = (state == PASS) && (step >= 10'(FIRST_SUM - 2));
  assign even_read = in_slots && !first && !slot[0] && (slot <= 10'd510);
  assign odd_read = in_slots && !first && slot[0] && (slot <= 10'd511);
  assign even_write = in_slots && slot[0] && (slot >= 10'd3);
  assign odd_write = in_slots && !slot[0] && (slot >= 10'd4);
  assign read_word = slot[8:1];
  assign even_write_word = 8'(slot[9:1] - 9'd1);
  assign odd_write_word = 8'(slot[9:1] - 9'd2);

  // old words
  logic [63:0] pow_rdata;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic        even_read_q;
  logic        odd_read_q;
  logic [63:0] old_pow;
  logic [63:0] old_cpx;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_read_q <= 1'b0;
      odd_read_q <= 1'b0;
    end else begin
      even_read_q <= even_read;
      odd_read_q <= odd_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      old_pow <= '0;
      old_cpx <= '0;
    end else begin
      if (odd_read_q) begin
        old_pow <= pow_rdata;
      end
      if (even_read_q) begin
        old_cpx <= even_rdata;
      end else if (odd_read_q) begin
        old_cpx <= odd_rdata;
      end
    end
  end

  // new words
  logic [31:0]        base_pow_low;
  logic [31:0]        base_pow_high;
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;
  logic [63:0]        new_pow;
  logic [63:0]        new_cpx;

  always_comb begin
    if (first) begin
      base_pow_low = '0;
      base_pow_high = '0;
      base_re = '0;
      base_im = '0;
    end else begin
      base_pow_low = rescale ? {2'd0, old_pow[31:2]} : old_pow[31:0];
      base_pow_high = rescale ? {2'd0, old_pow[63:34]} : old_pow[63:32];
      base_re = rescale ? {{2{old_cpx[31]}}, old_cpx[31:2]} : old_cpx[31:0];
      base_im = rescale ? {{2{old_cpx[63]}}, old_cpx[63:34]} : old_cpx[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_pow <= '0;
      new_cpx <= '0;
    end else begin
      if (in_slots && slot[0]) begin
        new_pow <= {base_pow_high + add_power, base_pow_low + hold_power};
      end
      new_cpx <= {base_im + add_im, base_re + add_re};
    end
  end

  // host and chain readers share the SRAMs outside a pass
  logic                      host_pending;
  logic                      host_wait;
  logic                      host_bad;
  logic [1:0]                host_sram;
  logic                      host_pow_read;
  logic                      host_cpx_read;
  logic                      host_read;
  logic                      host_read_q;
  logic [1:0]                host_sram_q;
  logic                      host_half_q;
  logic                      cpx_odd_q;

  assign host_pending = host_req && !host_ack && !host_wait;
  assign host_sram = host_addr[10:9];
  assign host_bad = host_sram == 2'd3;
  assign host_pow_read = host_pending && !host_write && (host_sram == 2'd0) && (state != PASS) && !pow_rd_en;
  assign host_cpx_read = host_pending && !host_write && (host_sram[1] != host_sram[0]) && (state != PASS) && !cpx_rd_en;
  assign host_read = host_pow_read || host_cpx_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      host_wait <= 1'b0;
      host_read_q <= 1'b0;
      host_sram_q <= '0;
      host_half_q <= 1'b0;
      cpx_odd_q <= 1'b0;
    end else begin
      host_wait <= host_read;
      host_read_q <= host_read;
      host_sram_q <= host_sram;
      host_half_q <= host_addr[0];
      cpx_odd_q <= cpx_rd_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_ack <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_ack <= host_read_q || (host_pending && (host_write || host_bad));
      host_error <= host_pending && host_bad;
      if (host_read_q) begin
        case (host_sram_q)
          2'd0: host_rdata <= host_half_q ? pow_rdata[63:32] : pow_rdata[31:0];
          2'd1: host_rdata <= host_half_q ? even_rdata[63:32] : even_rdata[31:0];
          default: host_rdata <= host_half_q ? odd_rdata[63:32] : odd_rdata[31:0];
        endcase
      end
    end
  end

  assign pow_rd_data = pow_rdata;
  assign cpx_rd_data = cpx_odd_q ? odd_rdata : even_rdata;

  // SRAM ports
  logic       pow_ce;
  logic       pow_we;
  logic [7:0] pow_addr;
  logic       even_ce;
  logic       even_we;
  logic [7:0] even_addr;
  logic       odd_ce;
  logic       odd_we;
  logic [7:0] odd_addr;
  logic       pass_access;

  assign pass_access = in_slots && (slot <= 10'd514);

  always_comb begin
    if (pass_access) begin
      pow_ce = odd_read || odd_write;
      pow_we = odd_write;
      pow_addr = odd_write ? odd_write_word : read_word;
      even_ce = even_read || even_write;
      even_we = even_write;
      even_addr = even_write ? even_write_word : read_word;
      odd_ce = odd_read || odd_write;
      odd_we = odd_write;
      odd_addr = odd_write ? odd_write_word : read_word;
    end else begin
      pow_ce = pow_rd_en || host_pow_read;
      pow_we = 1'b0;
      pow_addr = pow_rd_en ? pow_rd_addr : host_addr[8:1];
      even_ce = (cpx_rd_en && !cpx_rd_bin[0]) || (host_cpx_read && (host_sram == 2'd1));
      even_we = 1'b0;
      even_addr = cpx_rd_en ? cpx_rd_bin[8:1] : host_addr[8:1];
      odd_ce = (cpx_rd_en && cpx_rd_bin[0]) || (host_cpx_read && (host_sram == 2'd2));
      odd_we = 1'b0;
      odd_addr = cpx_rd_en ? cpx_rd_bin[8:1] : host_addr[8:1];
    end
  end

  tsc_sram_256x64 u_avg_pow (
    .clk  (clk),
    .ce   (pow_ce),
    .we   (pow_we),
    .addr (pow_addr),
    .wdata(new_pow),
    .rdata(pow_rdata)
  );

  tsc_sram_256x64 u_avg_even (
    .clk  (clk),
    .ce   (even_ce),
    .we   (even_we),
    .addr (even_addr),
    .wdata(new_cpx),
    .rdata(even_rdata)
  );

  tsc_sram_256x64 u_avg_odd (
    .clk  (clk),
    .ce   (odd_ce),
    .we   (odd_we),
    .addr (odd_addr),
    .wdata(new_cpx),
    .rdata(odd_rdata)
  );

  assign busy = set_active || pend || (state != IDLE);

endmodule
