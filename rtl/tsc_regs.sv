// Core-domain register file.
//
// Accesses arrive from the crossing as a request held until acknowledged.
// Settings and interrupt registers are served in one cycle; the twiddle
// table, the averager SRAMs and the skew banks are reached over the units'
// host ports, and the access is acknowledged when the unit acknowledges.
// Every register here is reset by the core reset alone.
module tsc_regs
  import tsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // access from the crossing, word address
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // settings
  output logic        loop_enable,
  output logic        capture_raw,
  output logic        ref_manual,
  output logic        hold,
  output logic        rate_b,
  output logic [6:0]  blocks_per_estimate,
  output logic [2:0]  gain,
  output logic [8:0]  ref_bin,
  output logic [4:0]  margin,

  // status and events
  input  logic        mode,
  input  logic        switching,
  input  logic        switch_done,
  input  logic        chain_abort,
  input  logic        chain_busy,
  input  logic        set_done,
  input  logic        bank_load,
  input  logic        weight_load,
  input  logic        ref_lost,
  input  logic        estimate_valid,
  input  logic [8:0]  ref_used_bin,
  input  logic        ref_accepted,
  input  logic [LIST_ENTRIES*9-1:0]  tone_bin,
  input  logic [LIST_ENTRIES*32-1:0] tone_power,
  output logic        irq,

  // host ports
  output logic        host_write,
  output logic [HOST_ADDR_BITS-1:0] host_addr,
  output logic [31:0] host_wdata,
  output logic        fft_host_req,
  input  logic        fft_host_ack,
  input  logic        fft_host_error,
  input  logic [31:0] fft_host_rdata,
  output logic        avg_host_req,
  input  logic        avg_host_ack,
  input  logic        avg_host_error,
  input  logic [31:0] avg_host_rdata,
  output logic        loop_host_req,
  input  logic        loop_host_ack,
  input  logic        loop_host_error,
  input  logic [31:0] loop_host_rdata
);

  localparam int IRQ_BITS = 5;

  // word addresses of the settings
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_RATE = 12'h005;
  localparam logic [11:0] ADDR_BLOCKS = 12'h006;
  localparam logic [11:0] ADDR_GAIN = 12'h007;
  localparam logic [11:0] ADDR_REF_BIN = 12'h008;
  localparam logic [11:0] ADDR_MARGIN = 12'h009;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00D;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00E;
  localparam logic [11:0] ADDR_REF_USED = 12'h00F;

  // windows, in words
  localparam logic [11:0] LOOP_FIRST = 12'h010;
  localparam logic [11:0] LOOP_LAST = 12'h027;
  localparam logic [11:0] TONE_FIRST = 12'h028;
  localparam logic [11:0] TONE_LAST = 12'h037;

  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_events;
  logic [IRQ_BITS-1:0] irq_clear;
  logic                weights_loaded;
  logic                bank_load_waiting;
  logic                load_done;
  logic [7:0]          estimate_count;

  logic        start;
  logic        in_loop;
  logic        in_tone;
  logic        in_twiddle;
  logic        in_averager;
  logic        write_local;
  logic        local_known;
  logic [31:0] local_rdata;
  logic [4:0]  loop_offset;
  logic [3:0]  tone_offset;
  logic [2:0]  tone_entry;
  logic        host_busy;
  logic        host_ack;
  logic        host_error;
  logic [31:0] host_rdata;

  assign host_busy = fft_host_req | avg_host_req | loop_host_req;
  assign start = reg_req & ~reg_ack & ~host_busy;

  // decode
  assign in_loop = (reg_addr >= LOOP_FIRST) && (reg_addr <= LOOP_LAST);
  assign in_tone = (reg_addr >= TONE_FIRST) && (reg_addr <= TONE_LAST);
  assign in_twiddle = reg_addr[11:8] == 4'h4;
  assign in_averager = (reg_addr[11:10] == 2'b10) || (reg_addr[11:9] == 3'b110);
  assign loop_offset = 5'(reg_addr - LOOP_FIRST);
  assign tone_offset = 4'(reg_addr - TONE_FIRST);
  assign tone_entry = tone_offset[3:1];
  assign write_local = start & reg_write;

  // local read data
  always_comb begin
    local_known = 1'b1;
    local_rdata = '0;
    case (reg_addr)
      ADDR_CTRL: local_rdata = {28'd0, hold, ref_manual, capture_raw, loop_enable};
      ADDR_RATE: local_rdata = {29'd0, switching, mode, rate_b};
      ADDR_BLOCKS: local_rdata = {25'd0, blocks_per_estimate};
      ADDR_GAIN: local_rdata = {29'd0, gain};
      ADDR_REF_BIN: local_rdata = {23'd0, ref_bin};
      ADDR_MARGIN: local_rdata = {27'd0, margin};
      ADDR_STATUS: local_rdata = {16'd0, estimate_count, 4'd0, weights_loaded, chain_busy, switching, mode};
      ADDR_IRQ_STATUS: local_rdata = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: local_rdata = {27'd0, irq_enable};
      ADDR_REF_USED: local_rdata = {ref_accepted, 22'd0, ref_used_bin};
      default: begin
        if (in_tone) begin
          if (tone_offset[0]) begin
            local_rdata = tone_power[32*tone_entry+:32];
          end else begin
            local_rdata = {23'd0, tone_bin[9*tone_entry+:9]};
          end
        end else begin
          local_known = 1'b0;
        end
      end
    endcase
  end

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_enable <= 1'b0;
      capture_raw <= 1'b0;
      ref_manual <= 1'b0;
      hold <= 1'b0;
      rate_b <= 1'b0;
      blocks_per_estimate <= 7'd4;
      gain <= 3'd2;
      ref_bin <= '0;
      margin <= 5'd10;
      irq_enable <= '0;
    end else if (write_local) begin
      case (reg_addr)
        ADDR_CTRL: begin
          loop_enable <= reg_wdata[0];
          capture_raw <= reg_wdata[1];
          ref_manual <= reg_wdata[2];
          hold <= reg_wdata[3];
        end
        ADDR_RATE: rate_b <= reg_wdata[0];
        ADDR_BLOCKS: blocks_per_estimate <= reg_wdata[6:0];
        ADDR_GAIN: gain <= reg_wdata[2:0];
        ADDR_REF_BIN: ref_bin <= reg_wdata[8:0];
        ADDR_MARGIN: margin <= reg_wdata[4:0];
        ADDR_IRQ_ENABLE: irq_enable <= reg_wdata[IRQ_BITS-1:0];
        default: ;
      endcase
    end
  end

  // interrupt status, a new event wins over a clear in the same cycle
  assign irq_events = {ref_lost, chain_abort & chain_busy, switch_done, load_done, set_done};
  assign irq_clear = (write_local && reg_addr == ADDR_IRQ_STATUS) ? reg_wdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // The load that follows the bank_load of a switch is not the loop's own.
  assign load_done = weight_load & ~bank_load_waiting;

  // status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_load_waiting <= 1'b0;
      weights_loaded <= 1'b0;
      estimate_count <= '0;
    end else begin
      if (bank_load) begin
        bank_load_waiting <= 1'b1;
      end else if (weight_load) begin
        bank_load_waiting <= 1'b0;
      end
      if (chain_abort) begin
        weights_loaded <= 1'b0;
      end else if (load_done) begin
        weights_loaded <= 1'b1;
      end
      if (estimate_valid) begin
        estimate_count <= estimate_count + 8'd1;
      end
    end
  end

  // host ports
  assign host_ack = fft_host_ack | avg_host_ack | loop_host_ack;
  assign host_error = (fft_host_ack & fft_host_error) | (avg_host_ack & avg_host_error) | (loop_host_ack & loop_host_error);
  assign host_rdata = fft_host_ack ? fft_host_rdata : (avg_host_ack ? avg_host_rdata : loop_host_rdata);

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_host_req <= 1'b0;
      avg_host_req <= 1'b0;
      loop_host_req <= 1'b0;
      host_write <= 1'b0;
      host_addr <= '0;
      host_wdata <= '0;
    end else if (start) begin
      fft_host_req <= in_twiddle & ~loop_enable;
      avg_host_req <= in_averager;
      loop_host_req <= in_loop;
      host_write <= reg_write;
      host_wdata <= reg_wdata;
      if (in_twiddle) begin
        host_addr <= HOST_ADDR_BITS'(reg_addr[7:0]);
      end else if (in_averager) begin
        host_addr <= reg_addr[HOST_ADDR_BITS-1:0];
      end else begin
        host_addr <= HOST_ADDR_BITS'(loop_offset);
      end
    end else if (host_ack) begin
      fft_host_req <= 1'b0;
      avg_host_req <= 1'b0;
      loop_host_req <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (start && !in_loop && !in_averager && !(in_twiddle && !loop_enable)) begin
        reg_ack <= 1'b1;
        reg_error <= ~local_known | in_twiddle;
        reg_rdata <= local_rdata;
      end else if (host_ack) begin
        reg_ack <= 1'b1;
        reg_error <= host_error;
        reg_rdata <= host_rdata;
      end
    end
  end

endmodule
