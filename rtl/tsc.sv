// Jena-TSC top: ports, clocking, resets and the units
module tsc
  import tsc_pkg::*;
(
  // converter
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        core_rst_n,
  input  logic        adc_valid,
  input  logic [47:0] adc_data,

  // scan
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // DDC
  output logic        dout_valid,
  output logic [63:0] dout_data,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq
);

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // clocks
  logic core_clk;
  logic ahb_clk;
  logic open_a;
  logic open_b;
  logic select_b;
  logic rst_a;
  logic rst_b;

  tsc_clock_mux u_clock_mux (
    .clk_a     (clk_a),
    .clk_b     (clk_b),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .rst_a     (rst_a),
    .rst_b     (rst_b),
    .select_b  (select_b),
    .open_a    (open_a),
    .open_b    (open_b),
    .core_clk  (core_clk),
    .ahb_clk   (ahb_clk)
  );

  // resets
  logic rst;
  logic ahb_rst;
  logic ahb_core_rst;

  tsc_reset_sync u_reset_sync_a (
    .clk   (clk_a),
    .rst_n (core_rst_n),
    .rst   (rst_a)
  );

  tsc_reset_sync u_reset_sync_b (
    .clk   (clk_b),
    .rst_n (core_rst_n),
    .rst   (rst_b)
  );

  tsc_reset_sync u_reset_sync_core (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  // core reset as the AHB domain sees it
  tsc_reset_sync u_reset_sync_core_ahb (
    .clk   (ahb_clk),
    .rst_n (core_rst_n),
    .rst   (ahb_core_rst)
  );

  // AHB-Lite releases hresetn on a rising edge of hclk, so the AHB domain
  // takes it as a synchronous reset and serves the first transfer after it.
  assign ahb_rst = ~hresetn;

  // rate switch
  logic mode;
  logic switching;
  logic output_enable;
  logic flush;
  logic chain_abort;
  logic bank_load;
  logic switch_done;
  logic rate_b;

  tsc_switch_ctrl u_switch_ctrl (
    .clk           (core_clk),
    .rst           (rst),
    .rate_b        (rate_b),
    .open_a        (open_a),
    .open_b        (open_b),
    .select_b      (select_b),
    .mode          (mode),
    .switching     (switching),
    .output_enable (output_enable),
    .flush         (flush),
    .chain_abort   (chain_abort),
    .bank_load     (bank_load),
    .switch_done   (switch_done)
  );

  // AHB slave and crossing
  logic        core_irq;
  logic        cdc_start;
  logic [11:0] cdc_addr;
  logic        cdc_write;
  logic [31:0] cdc_wdata;
  logic        cdc_idle;
  logic        cdc_done;
  logic        cdc_error;
  logic [31:0] cdc_rdata;

  tsc_ahb_slave u_ahb_slave (
    .clk       (ahb_clk),
    .rst       (ahb_rst),
    .core_rst  (ahb_core_rst),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .core_irq  (core_irq),
    .irq       (irq),
    .cdc_start (cdc_start),
    .cdc_addr  (cdc_addr),
    .cdc_write (cdc_write),
    .cdc_wdata (cdc_wdata),
    .cdc_idle  (cdc_idle),
    .cdc_done  (cdc_done),
    .cdc_error (cdc_error),
    .cdc_rdata (cdc_rdata)
  );

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_error;
  logic [31:0] reg_rdata;

  tsc_cdc u_cdc (
    .ahb_clk      (ahb_clk),
    .ahb_core_rst (ahb_core_rst),
    .ahb_start    (cdc_start),
    .ahb_addr     (cdc_addr),
    .ahb_write    (cdc_write),
    .ahb_wdata    (cdc_wdata),
    .ahb_idle     (cdc_idle),
    .ahb_done     (cdc_done),
    .ahb_error    (cdc_error),
    .ahb_rdata    (cdc_rdata),
    .clk          (core_clk),
    .rst          (rst),
    .core_req     (reg_req),
    .core_write   (reg_write),
    .core_addr    (reg_addr),
    .core_wdata   (reg_wdata),
    .core_ack     (reg_ack),
    .core_error   (reg_error),
    .core_rdata   (reg_rdata)
  );

  // register file
  logic                      loop_enable;
  logic                      capture_raw;
  logic                      ref_manual;
  logic                      hold;
  logic [6:0]                blocks_per_estimate;
  logic [2:0]                gain;
  logic [8:0]                ref_bin;
  logic [4:0]                margin;
  logic                      chain_busy;
  logic                      host_write;
  logic [HOST_ADDR_BITS-1:0] host_addr;
  logic [31:0]               host_wdata;
  logic                      fft_host_req;
  logic                      fft_host_ack;
  logic                      fft_host_error;
  logic [31:0]               fft_host_rdata;
  logic                      avg_host_req;
  logic                      avg_host_ack;
  logic                      avg_host_error;
  logic [31:0]               avg_host_rdata;
  logic                      loop_host_req;
  logic                      loop_host_ack;
  logic                      loop_host_error;
  logic [31:0]               loop_host_rdata;

  logic                      set_done;
  logic                      weight_load;
  logic                      ref_lost;
  logic                      estimate_valid;
  logic [8:0]                ref_used;
  logic                      ref_accepted;
  logic [LIST_ENTRIES*9-1:0]  list_bin;
  logic [LIST_ENTRIES*32-1:0] list_power;

  tsc_regs u_regs (
    .clk                 (core_clk),
    .rst                 (rst),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .loop_enable         (loop_enable),
    .capture_raw         (capture_raw),
    .ref_manual          (ref_manual),
    .hold                (hold),
    .rate_b              (rate_b),
    .blocks_per_estimate (blocks_per_estimate),
    .gain                (gain),
    .ref_bin             (ref_bin),
    .margin              (margin),
    .mode                (mode),
    .switching           (switching),
    .switch_done         (switch_done),
    .chain_abort         (chain_abort),
    .chain_busy          (chain_busy),
    .set_done            (set_done),
    .bank_load           (bank_load),
    .weight_load         (weight_load),
    .ref_lost            (ref_lost),
    .estimate_valid      (estimate_valid),
    .ref_used_bin        (ref_used),
    .ref_accepted        (ref_accepted),
    .tone_bin            (list_bin),
    .tone_power          (list_power),
    .irq                 (core_irq),
    .host_write          (host_write),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .fft_host_req        (fft_host_req),
    .fft_host_ack        (fft_host_ack),
    .fft_host_error      (fft_host_error),
    .fft_host_rdata      (fft_host_rdata),
    .avg_host_req        (avg_host_req),
    .avg_host_ack        (avg_host_ack),
    .avg_host_error      (avg_host_error),
    .avg_host_rdata      (avg_host_rdata),
    .loop_host_req       (loop_host_req),
    .loop_host_ack       (loop_host_ack),
    .loop_host_error     (loop_host_error),
    .loop_host_rdata     (loop_host_rdata)
  );

  // correction path
  logic [TERMS*LANES*WEIGHT_BITS-1:0] weight_data;
  logic        corr_valid;
  logic [63:0] corr_data;
  logic        raw_valid;
  logic [47:0] raw_data;

  tsc_correction u_correction (
    .clk           (core_clk),
    .rst           (rst),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .flush         (flush),
    .output_enable (output_enable),
    .weight_load   (weight_load),
    .weight_data   (weight_data),
    .dout_valid    (dout_valid),
    .dout_data     (dout_data),
    .corr_valid    (corr_valid),
    .corr_data     (corr_data),
    .raw_valid     (raw_valid),
    .raw_data      (raw_data)
  );

  // capture
  logic        capture_busy;
  logic        block_start;
  logic        block_ready;
  logic        block_buffer;
  logic        block_stale;
  logic        block_mode;
  logic        fft_take;
  logic        cap_rd_en;
  logic        cap_rd_buffer;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_rd_data;

  tsc_capture #(
    .WEIGHT_TO_OUTPUT (tsc_coeff_pkg::WEIGHT_TO_OUTPUT)
  ) u_capture (
    .clk           (core_clk),
    .rst           (rst),
    .loop_enable   (loop_enable),
    .capture_raw   (capture_raw),
    .chain_abort   (chain_abort),
    .mode          (mode),
    .busy          (capture_busy),
    .corr_valid    (corr_valid),
    .corr_data     (corr_data),
    .raw_valid     (raw_valid),
    .raw_data      (raw_data),
    .weight_load   (weight_load),
    .block_start   (block_start),
    .block_ready   (block_ready),
    .block_buffer  (block_buffer),
    .block_stale   (block_stale),
    .block_mode    (block_mode),
    .fft_take      (fft_take),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_buffer (cap_rd_buffer),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (cap_rd_data)
  );

  // FFT
  logic                fft_busy;
  logic                fft_done;
  logic [3:0]          fft_exponent;
  logic                fft_stale;
  logic                fft_mode;
  logic                bins_released;
  logic                bin_rd_en;
  logic [BIN_BITS-1:0] bin_rd_index;
  logic [31:0]         bin_rd_data;

  tsc_fft u_fft (
    .clk           (core_clk),
    .rst           (rst),
    .loop_enable   (loop_enable),
    .chain_abort   (chain_abort),
    .weight_load   (weight_load),
    .busy          (fft_busy),
    .block_ready   (block_ready),
    .block_buffer  (block_buffer),
    .block_stale   (block_stale),
    .block_mode    (block_mode),
    .fft_take      (fft_take),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_buffer (cap_rd_buffer),
    .cap_rd_addr   (cap_rd_addr),
    .cap_rd_data   (cap_rd_data),
    .fft_done      (fft_done),
    .fft_exponent  (fft_exponent),
    .fft_stale     (fft_stale),
    .fft_mode      (fft_mode),
    .bins_released (bins_released),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_index  (bin_rd_index),
    .bin_rd_data   (bin_rd_data),
    .host_req      (fft_host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_ack      (fft_host_ack),
    .host_error    (fft_host_error),
    .host_rdata    (fft_host_rdata)
  );

  // averager
  logic        averager_busy;
  logic        set_mode;
  logic [1:0]  set_ref_state;
  logic [8:0]  set_ref_bin;
  logic        pow_rd_en;
  logic [7:0]  pow_rd_addr;
  logic [63:0] pow_rd_data;
  logic        cpx_rd_en;
  logic [8:0]  cpx_rd_bin;
  logic [63:0] cpx_rd_data;
  logic        list_ready;
  logic        list_mode;
  logic        next_ref_found;
  logic [8:0]  next_ref_bin;
  logic        search_busy;
  logic        estimator_busy;

  tsc_averager u_averager (
    .clk            (core_clk),
    .rst            (rst),
    .chain_abort    (chain_abort),
    .loop_enable    (loop_enable),
    .blocks         (blocks_per_estimate),
    .ref_manual     (ref_manual),
    .ref_bin        (ref_bin),
    .fft_done       (fft_done),
    .fft_exponent   (fft_exponent),
    .fft_stale      (fft_stale),
    .fft_mode       (fft_mode),
    .bins_released  (bins_released),
    .bin_rd_en      (bin_rd_en),
    .bin_rd_index   (bin_rd_index),
    .bin_rd_data    (bin_rd_data),
    .list_ready     (list_ready),
    .list_mode      (list_mode),
    .next_ref_found (next_ref_found),
    .next_ref_bin   (next_ref_bin),
    .search_busy    (search_busy),
    .estimator_busy (estimator_busy),
    .set_done       (set_done),
    .set_mode       (set_mode),
    .set_ref_state  (set_ref_state),
    .set_ref_bin    (set_ref_bin),
    .pow_rd_en      (pow_rd_en),
    .pow_rd_addr    (pow_rd_addr),
    .pow_rd_data    (pow_rd_data),
    .cpx_rd_en      (cpx_rd_en),
    .cpx_rd_bin     (cpx_rd_bin),
    .cpx_rd_data    (cpx_rd_data),
    .host_req       (avg_host_req),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (avg_host_ack),
    .host_error     (avg_host_error),
    .host_rdata     (avg_host_rdata),
    .busy           (averager_busy)
  );

  // spur search
  logic                    list_done;
  logic [LIST_ENTRIES-1:0] list_valid;
  logic [40:0]             power_sum;
  logic [31:0]             ref_power;
  logic                    ref_peak;

  tsc_spur_search u_spur_search (
    .clk         (core_clk),
    .rst         (rst),
    .chain_abort (chain_abort),
    .loop_enable (loop_enable),
    .set_done    (set_done),
    .set_ref_bin (set_ref_bin),
    .pow_rd_en   (pow_rd_en),
    .pow_rd_addr (pow_rd_addr),
    .pow_rd_data (pow_rd_data),
    .list_done   (list_done),
    .list_valid  (list_valid),
    .list_bin    (list_bin),
    .list_power  (list_power),
    .power_sum   (power_sum),
    .ref_power   (ref_power),
    .ref_peak    (ref_peak),
    .busy        (search_busy)
  );

  // skew estimator
  logic        estimate_mode;
  logic [63:0] estimate;

  tsc_skew_estimator u_skew_estimator (
    .clk            (core_clk),
    .rst            (rst),
    .chain_abort    (chain_abort),
    .loop_enable    (loop_enable),
    .margin         (margin),
    .set_mode       (set_mode),
    .set_ref_state  (set_ref_state),
    .set_ref_bin    (set_ref_bin),
    .list_done      (list_done),
    .list_valid     (list_valid),
    .list_bin       (list_bin),
    .power_sum      (power_sum),
    .ref_power      (ref_power),
    .ref_peak       (ref_peak),
    .cpx_rd_en      (cpx_rd_en),
    .cpx_rd_bin     (cpx_rd_bin),
    .cpx_rd_data    (cpx_rd_data),
    .list_ready     (list_ready),
    .list_mode      (list_mode),
    .next_ref_found (next_ref_found),
    .next_ref_bin   (next_ref_bin),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .estimate_mode  (estimate_mode),
    .ref_lost       (ref_lost),
    .ref_used       (ref_used),
    .ref_accepted   (ref_accepted),
    .busy           (estimator_busy)
  );

  // loop filter
  logic loop_busy;

  tsc_loop_filter u_loop_filter (
    .clk            (core_clk),
    .rst            (rst),
    .mode           (mode),
    .loop_enable    (loop_enable),
    .hold           (hold),
    .gain           (gain),
    .chain_abort    (chain_abort),
    .bank_load      (bank_load),
    .block_start    (block_start),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .estimate_mode  (estimate_mode),
    .host_req       (loop_host_req),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_ack       (loop_host_ack),
    .host_error     (loop_host_error),
    .host_rdata     (loop_host_rdata),
    .weight_load    (weight_load),
    .weight_data    (weight_data),
    .busy           (loop_busy)
  );

  assign chain_busy = capture_busy | fft_busy | averager_busy | search_busy | estimator_busy | loop_busy;

endmodule
