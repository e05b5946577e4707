// In-place radix-2 FFT of one 1,024-sample capture block.
//
// Ten decimation-in-frequency passes of 1,032 cycles each run one group of two
// butterflies every four cycles: both banks are read in one cycle and written
// back ten cycles later, so reads and writes never meet on a bank. The first
// pass reads the capture buffer and windows it, every pass drains before the
// next begins, and the bins stay in the banks, in bit-reversed places, until
// the averager releases them. The twiddle table is reached by the host only
// while the loop is disabled.
module tsc_fft
  import tsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // settings and chain control
  input  logic        loop_enable,
  input  logic        chain_abort,
  input  logic        weight_load,
  output logic        busy,

  // blocks from the capture unit
  input  logic        block_ready,
  input  logic        block_buffer,
  input  logic        block_stale,
  input  logic        block_mode,
  output logic        fft_take,
  output logic        cap_rd_en,
  output logic        cap_rd_buffer,
  output logic [7:0]  cap_rd_addr,
  input  logic [63:0] cap_rd_data,

  // bins to the averager
  output logic        fft_done,
  output logic [3:0]  fft_exponent,
  output logic        fft_stale,
  output logic        fft_mode,
  input  logic        bins_released,
  input  logic        bin_rd_en,
  input  logic [9:0]  bin_rd_index,
  output logic [31:0] bin_rd_data,

  // host port to the twiddle table
  input  logic        host_req,
  input  logic        host_write,
  input  logic [HOST_ADDR_BITS-1:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata
);

  // cycles from bin_rd_en to bin_rd_data; the macro's read takes two of them
  localparam int BIN_READ_LATENCY = 3;

  localparam logic [3:0]  LAST_PASS = 4'd9;
  localparam logic [10:0] PASS_END = 11'd1031;

  // word w holds points 2w and 2w+1; its bank is the parity of w
  function automatic logic word_bank(input logic [8:0] word);
    return ^word;
  endfunction

  // a zero inserted at bit 8 - pass, at bit 0 in the last two passes
  function automatic logic [8:0] low_word(input logic [3:0] pass, input logic [7:0] group);
    case (pass)
      4'd0: return {1'b0, group};
      4'd1: return {group[7], 1'b0, group[6:0]};
      4'd2: return {group[7:6], 1'b0, group[5:0]};
      4'd3: return {group[7:5], 1'b0, group[4:0]};
      4'd4: return {group[7:4], 1'b0, group[3:0]};
      4'd5: return {group[7:3], 1'b0, group[2:0]};
      4'd6: return {group[7:2], 1'b0, group[1:0]};
      4'd7: return {group[7:1], 1'b0, group[0]};
      default: return {group, 1'b0};
    endcase
  endfunction

  function automatic logic [8:0] pair_bit(input logic [3:0] pass);
    case (pass)
      4'd0: return 9'h100;
      4'd1: return 9'h080;
      4'd2: return 9'h040;
      4'd3: return 9'h020;
      4'd4: return 9'h010;
      4'd5: return 9'h008;
      4'd6: return 9'h004;
      4'd7: return 9'h002;
      default: return 9'h001;
    endcase
  endfunction

  logic abort;
  assign abort = chain_abort | ~loop_enable;

  // sequencer
  logic        running;
  logic        holding;
  logic        active;
  logic [3:0]  pass;
  logic [10:0] count;
  logic        first_pass;
  logic        last_pass;
  logic        pass_end;
  logic        scale;
  logic        big_seen;
  logic        pass_big;
  logic        part_big;
  logic [3:0]  exponent;
  logic [1:0]  ready;
  logic [1:0]  ready_stale;
  logic [1:0]  ready_mode;
  logic        next_buffer;
  logic        start;

  assign active = running & ~abort;
  assign pass_end = running & (count == PASS_END);
  assign pass_big = big_seen | part_big;
  assign start = ~running & ~holding & ready[next_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      holding <= 1'b0;
      pass <= '0;
      first_pass <= 1'b1;
      last_pass <= 1'b0;
      count <= '0;
      scale <= 1'b0;
      big_seen <= 1'b0;
      exponent <= '0;
      ready <= '0;
      ready_stale <= '0;
      ready_mode <= '0;
      next_buffer <= 1'b0;
      cap_rd_buffer <= 1'b0;
      fft_stale <= 1'b0;
      fft_mode <= 1'b0;
      fft_take <= 1'b0;
      fft_done <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      holding <= 1'b0;
      pass <= '0;
      first_pass <= 1'b1;
      last_pass <= 1'b0;
      count <= '0;
      ready <= '0;
      next_buffer <= 1'b0;
      fft_take <= 1'b0;
      fft_done <= 1'b0;
    end else begin
      // A load makes every block held here stale, because each was captured
      // before the new weights reached the output.
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (block_ready && block_buffer == 1'(buffer)) begin
          ready[buffer] <= 1'b1;
          ready_stale[buffer] <= block_stale | weight_load;
          ready_mode[buffer] <= block_mode;
        end else begin
          if (start && next_buffer == 1'(buffer)) begin
            ready[buffer] <= 1'b0;
          end
          if (weight_load) begin
            ready_stale[buffer] <= 1'b1;
          end
        end
      end

      if (start) begin
        running <= 1'b1;
        pass <= '0;
        first_pass <= 1'b1;
        last_pass <= 1'b0;
        count <= '0;
        scale <= 1'b0;
        big_seen <= 1'b0;
        exponent <= 4'd1;
        next_buffer <= ~next_buffer;
        cap_rd_buffer <= next_buffer;
        fft_stale <= ready_stale[next_buffer] | weight_load;
        fft_mode <= ready_mode[next_buffer];
      end else if (pass_end) begin
        count <= '0;
        big_seen <= 1'b0;
        if (last_pass) begin
          running <= 1'b0;
          holding <= 1'b1;
        end else begin
          pass <= pass + 1'b1;
          first_pass <= 1'b0;
          last_pass <= (pass == LAST_PASS - 4'd1);
          scale <= pass_big;
          exponent <= exponent + 4'(pass_big);
        end
      end else if (running) begin
        count <= count + 1'b1;
        big_seen <= pass_big;
      end else if (holding && bins_released) begin
        holding <= 1'b0;
      end

      if (weight_load && (running || holding)) begin
        fft_stale <= 1'b1;
      end

      fft_take <= pass_end & first_pass;
      fft_done <= pass_end & last_pass;
    end
  end

  assign fft_exponent = exponent;
  assign busy = running | holding;

  // schedule within a pass, by count:
  //   group reads at 4g, capture reads at 8m and 8m+1 in the first pass,
  //   twiddle reads at 2b+1 (W^n, first pass) and 2b+2, issue at 2b+4,
  //   write-back of group g at 4g+10, with its data from the butterfly a cycle later
  logic       bank_read;
  logic       capture_read;
  logic       twiddle_read;
  logic       issue;
  logic       bank_write;
  logic [7:0] read_group;
  logic [7:0] write_group;
  logic [8:0] twiddle_butterfly;
  logic [9:0] twiddle_exponent;

  assign bank_read = active & ~first_pass & (count[1:0] == 2'd0) & (count <= 11'd1020);
  assign capture_read = active & first_pass & (count[2:1] == 2'd0) & (count <= 11'd1017);
  assign issue = active & ~count[0] & (count >= 11'd4) & (count <= 11'd1026);
  assign bank_write = active & (count[1:0] == 2'd2) & (count >= 11'd10);
  assign read_group = count[9:2];
  assign write_group = 8'(count[10:2] - 9'd2);

  assign twiddle_butterfly = 9'((count - 11'd1) >> 1);
  assign twiddle_read = active & (count >= 11'd1) & (count <= 11'd1024) & (first_pass | ~count[0]);

  always_comb begin
    if (first_pass) begin
      twiddle_exponent = count[0] ? {1'b0, twiddle_butterfly} : {twiddle_butterfly, 1'b0};
    end else begin
      twiddle_exponent = {1'b0, 9'(twiddle_butterfly << pass)};
    end
  end

  // word addresses of the group being read and of the group being written
  logic [8:0] read_low;
  logic [8:0] read_high;
  logic [8:0] write_low;
  logic [8:0] write_high;
  logic       read_low_bank;
  logic       write_low_bank;

  assign read_low = low_word(pass, read_group);
  assign read_high = read_low | pair_bit(pass);
  assign write_low = low_word(pass, write_group);
  assign write_high = write_low | pair_bit(pass);
  assign read_low_bank = word_bank(read_low);
  assign write_low_bank = word_bank(write_low);

  // bin read port: bins sit in bit-reversed places
  logic       bin_read;
  logic [9:0] bin_place;
  logic [8:0] bin_word;
  logic       bin_bank;

  assign bin_read = holding & bin_rd_en & ~abort;

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_reverse
    assign bin_place[bit_index] = bin_rd_index[9 - bit_index];
  end

  assign bin_word = bin_place[9:1];
  assign bin_bank = word_bank(bin_word);

  // Bank requests are registered next to the macros. Write data comes
  // straight from the butterfly's result registers in the access cycle.
  logic [63:0] result_low;
  logic [63:0] result_high;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [1:0]  bank_takes_low;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_wdata [2];
  logic [63:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_request
    logic low_here;
    assign low_here = (bank == 0) ? ~read_low_bank : read_low_bank;

    logic write_low_here;
    assign write_low_here = (bank == 0) ? ~write_low_bank : write_low_bank;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
        bank_takes_low[bank] <= 1'b0;
        bank_addr[bank] <= '0;
      end else if (bank_read) begin
        bank_ce[bank] <= 1'b1;
        bank_we[bank] <= 1'b0;
        bank_addr[bank] <= low_here ? read_low[8:1] : read_high[8:1];
      end else if (bank_write) begin
        bank_ce[bank] <= 1'b1;
        bank_we[bank] <= 1'b1;
        bank_takes_low[bank] <= write_low_here;
        bank_addr[bank] <= write_low_here ? write_low[8:1] : write_high[8:1];
      end else if (bin_read && bin_bank == 1'(bank)) begin
        bank_ce[bank] <= 1'b1;
        bank_we[bank] <= 1'b0;
        bank_addr[bank] <= bin_word[8:1];
      end else begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end
    end

    assign bank_wdata[bank] = bank_takes_low[bank] ? result_low : result_high;
  end

  tsc_sram_256x64 u_fft0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  tsc_sram_256x64 u_fft1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // capture read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_rd_en <= 1'b0;
      cap_rd_addr <= '0;
    end else begin
      cap_rd_en <= capture_read;
      if (capture_read) begin
        cap_rd_addr <= {count[0], count[9:3]};
      end
    end
  end

  // host access and twiddle requests
  logic        host_busy;
  logic        host_start;
  logic        host_refuse;
  logic        host_refused;
  logic [1:0]  host_stage;
  logic        twiddle_ce;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_rdata;
  logic [1:0]  quadrant_d1;
  logic [1:0]  quadrant_d2;

  assign host_start = host_req & ~host_busy;
  assign host_refuse = loop_enable | (host_addr[HOST_ADDR_BITS-1:8] != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_ce <= 1'b0;
      twiddle_we <= 1'b0;
      twiddle_addr <= '0;
      quadrant_d1 <= '0;
      quadrant_d2 <= '0;
    end else begin
      if (host_start && !host_refuse) begin
        twiddle_ce <= 1'b1;
        twiddle_we <= host_write;
        twiddle_addr <= host_addr[7:0];
      end else if (twiddle_read) begin
        twiddle_ce <= 1'b1;
        twiddle_we <= 1'b0;
        twiddle_addr <= twiddle_exponent[7:0];
      end else begin
        twiddle_ce <= 1'b0;
        twiddle_we <= 1'b0;
      end
      quadrant_d1 <= twiddle_exponent[9:8];
      quadrant_d2 <= quadrant_d1;
    end
  end

  // host_wdata is held until host_ack, so it needs no register of its own
  tsc_sram_256x32 u_twiddle (
    .clk   (clk),
    .ce    (twiddle_ce),
    .we    (twiddle_we),
    .addr  (twiddle_addr),
    .wdata (host_wdata),
    .rdata (twiddle_rdata)
  );

  // the table word is on the macro output in the acknowledge cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      host_busy <= 1'b0;
      host_refused <= 1'b0;
      host_stage <= '0;
    end else begin
      if (host_start) begin
        host_busy <= 1'b1;
        host_refused <= host_refuse;
      end else if (host_ack) begin
        host_busy <= 1'b0;
      end
      host_stage <= {host_stage[0], host_start};
    end
  end

  assign host_ack = host_stage[1];
  assign host_error = host_stage[1] & host_refused;
  assign host_rdata = twiddle_rdata;

  // W^n of the first pass waits one cycle for W^2n
  logic [31:0] twiddle_held;
  logic [1:0]  quadrant_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_held <= '0;
      quadrant_held <= '0;
    end else begin
      twiddle_held <= twiddle_rdata;
      quadrant_held <= quadrant_d2;
    end
  end

  // group words from the banks, or capture words in the first pass
  localparam logic [1:0] FETCH_NONE = 2'd0;
  localparam logic [1:0] FETCH_BANKS = 2'd1;
  localparam logic [1:0] FETCH_CAPTURE_LOW = 2'd2;
  localparam logic [1:0] FETCH_CAPTURE_HIGH = 2'd3;

  logic [1:0]  fetch_d1;
  logic [1:0]  fetch_d2;
  logic        fetch_bank_d1;
  logic        fetch_bank_d2;
  logic [63:0] word_low;
  logic [63:0] word_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_d1 <= FETCH_NONE;
      fetch_d2 <= FETCH_NONE;
      fetch_bank_d1 <= 1'b0;
      fetch_bank_d2 <= 1'b0;
      word_low <= '0;
      word_high <= '0;
    end else begin
      if (bank_read) begin
        fetch_d1 <= FETCH_BANKS;
      end else if (capture_read) begin
        fetch_d1 <= count[0] ? FETCH_CAPTURE_HIGH : FETCH_CAPTURE_LOW;
      end else begin
        fetch_d1 <= FETCH_NONE;
      end
      fetch_d2 <= fetch_d1;
      fetch_bank_d1 <= read_low_bank;
      fetch_bank_d2 <= fetch_bank_d1;

      case (fetch_d2)
        FETCH_BANKS: begin
          word_low <= fetch_bank_d2 ? bank_rdata[1] : bank_rdata[0];
          word_high <= fetch_bank_d2 ? bank_rdata[0] : bank_rdata[1];
        end
        FETCH_CAPTURE_LOW: begin
          word_low <= cap_rd_data;
        end
        FETCH_CAPTURE_HIGH: begin
          word_high <= cap_rd_data;
        end
        default: begin
        end
      endcase
    end
  end

  tsc_fft_butterfly u_butterfly (
    .clk               (clk),
    .rst               (rst),
    .first_pass        (first_pass),
    .last_pass         (last_pass),
    .scale             (scale),
    .issue             (issue),
    .second            (count[1]),
    .odd_group         (~count[2]),
    .word_low          (word_low),
    .word_high         (word_high),
    .twiddle1_word     (first_pass ? twiddle_held : twiddle_rdata),
    .twiddle1_quadrant (first_pass ? quadrant_held : quadrant_d2),
    .twiddle2_word     (twiddle_rdata),
    .twiddle2_quadrant (quadrant_d2),
    .result_low        (result_low),
    .result_high       (result_high),
    .part_big          (part_big)
  );

  // bins, BIN_READ_LATENCY cycles after the request
  localparam int BIN_DELAY = BIN_READ_LATENCY - 1;

  logic [BIN_DELAY-1:0] bin_valid_delay;
  logic [BIN_DELAY-1:0] bin_bank_delay;
  logic [BIN_DELAY-1:0] bin_point_delay;
  logic [63:0]          bin_word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid_delay <= '0;
      bin_bank_delay <= '0;
      bin_point_delay <= '0;
      bin_rd_data <= '0;
    end else begin
      bin_valid_delay <= {bin_valid_delay[BIN_DELAY-2:0], bin_read};
      bin_bank_delay <= {bin_bank_delay[BIN_DELAY-2:0], bin_bank};
      bin_point_delay <= {bin_point_delay[BIN_DELAY-2:0], bin_place[0]};
      if (bin_valid_delay[BIN_DELAY-1]) begin
        bin_rd_data <= bin_point_delay[BIN_DELAY-1] ? bin_word_data[63:32] : bin_word_data[31:0];
      end
    end
  end

  assign bin_word_data = bin_bank_delay[BIN_DELAY-1] ? bank_rdata[1] : bank_rdata[0];

endmodule
