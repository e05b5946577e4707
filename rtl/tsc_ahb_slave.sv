// AHB-Lite slave on the AHB clock.
//
// Word accesses only. ID and CORE_STATE are answered here with no wait
// state; every other address goes over the crossing to the core-domain
// register file, with hreadyout low until the answer returns. A bad size,
// an unaligned address, a refusal from the core, or a core access while the
// core is in reset ends with the two-cycle ERROR response. A core access that
// waits for the crossing when hresetn falls is kept, with its address and
// data, and starts when the crossing is idle. One access is kept at a time.
module tsc_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  // AHB-Lite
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

  // interrupt
  input  logic        core_irq,
  output logic        irq,

  // crossing
  output logic        cdc_start,
  output logic [11:0] cdc_addr,
  output logic        cdc_write,
  output logic [31:0] cdc_wdata,
  input  logic        cdc_idle,
  input  logic        cdc_done,
  input  logic        cdc_error,
  input  logic [31:0] cdc_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4301;

  typedef enum logic [2:0] {
    READY,
    CORE_START,
    CORE_WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        take;
  logic        size_ok;
  logic        local_access;
  logic [11:0] access_addr;
  logic        access_write;
  logic        own_start;
  logic        kept;
  logic [11:0] kept_addr;
  logic        kept_write;
  logic [31:0] kept_wdata;

  assign take = (state == READY || state == ERROR_LAST) && hsel && hready && htrans[1];
  assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign local_access = haddr[13:3] == '0;

  // The start is not held back by the AHB reset: an access already in its
  // data phase when hresetn falls still goes to the core, at once or from
  // the kept copy. A kept access starts before the one in its data phase.
  assign own_start = (state == CORE_START) && !kept && cdc_idle && !core_rst;
  assign cdc_start = (kept || (state == CORE_START)) && cdc_idle && !core_rst;
  assign cdc_addr = kept ? kept_addr : access_addr;
  assign cdc_write = kept ? kept_write : access_write;
  assign cdc_wdata = kept ? kept_wdata : hwdata;

  // The copy is taken at the edge where hresetn is seen low, when the slot
  // is free or its access starts in that cycle, and only the core reset
  // clears it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      kept <= 1'b0;
    end else if (rst && (state == CORE_START) && !own_start && (!kept || cdc_idle)) begin
      kept <= 1'b1;
      kept_addr <= access_addr;
      kept_write <= access_write;
      kept_wdata <= hwdata;
    end else if (kept && cdc_idle) begin
      kept <= 1'b0;
    end
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= READY;
      hrdata <= '0;
      access_addr <= '0;
      access_write <= 1'b0;
    end else begin
      case (state)
        CORE_START: begin
          if (core_rst) begin
            state <= ERROR_FIRST;
          end else if (own_start) begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_rst) begin
            state <= ERROR_FIRST;
          end else if (cdc_done) begin
            if (cdc_error) begin
              state <= ERROR_FIRST;
            end else begin
              state <= READY;
              hrdata <= cdc_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= READY;
          if (take) begin
            if (!size_ok) begin
              state <= ERROR_FIRST;
            end else if (local_access) begin
              hrdata <= haddr[2] ? {31'd0, core_rst} : ID_VALUE;
            end else if (core_rst) begin
              state <= ERROR_FIRST;
            end else begin
              state <= CORE_START;
              access_addr <= haddr[13:2];
              access_write <= hwrite;
            end
          end
        end
      endcase
    end
  end

  assign hreadyout = (state == READY) || (state == ERROR_LAST);
  assign hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

  // interrupt, low at once while the core is in reset
  tsc_sync u_sync_irq (
    .clk (clk),
    .rst (rst | core_rst),
    .d   (core_irq),
    .q   (irq)
  );

endmodule
