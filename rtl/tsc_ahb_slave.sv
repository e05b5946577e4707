// AHB-Lite slave on the AHB clock.
//
// Word accesses only. ID and CORE_STATE are answered here with no wait
// state; every other address goes over the crossing to the core-domain
// register file, with hreadyout low until the answer returns. A bad size,
// an unaligned address, a refusal from the core, or a core access while the
// core is in reset ends with the two-cycle ERROR response.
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

  state_t state;
  logic   take;
  logic   size_ok;
  logic   local_access;

  assign take = (state == READY || state == ERROR_LAST) && hsel && hready && htrans[1];
  assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign local_access = haddr[13:3] == '0;

  // The start is not held back by the AHB reset: an access already in its
  // data phase when hresetn falls still goes to the core.
  assign cdc_start = (state == CORE_START) && cdc_idle && !core_rst;
  assign cdc_wdata = hwdata;

  // transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= READY;
      hrdata <= '0;
      cdc_addr <= '0;
      cdc_write <= 1'b0;
    end else begin
      case (state)
        CORE_START: begin
          if (core_rst) begin
            state <= ERROR_FIRST;
          end else if (cdc_idle) begin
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
              cdc_addr <= haddr[13:2];
              cdc_write <= hwrite;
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
