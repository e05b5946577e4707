// Register map, clocks, tsc instance and AHB-Lite host of the switch and reset testbenches

  // register map
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CORE_STATE = 14'h0004;
  localparam logic [13:0] CTRL = 14'h0010;
  localparam logic [13:0] RATE = 14'h0014;
  localparam logic [13:0] BLOCKS = 14'h0018;
  localparam logic [13:0] REF_BIN = 14'h0020;
  localparam logic [13:0] STATUS = 14'h0030;
  localparam logic [13:0] IRQ_STATUS = 14'h0034;
  localparam logic [13:0] IRQ_ENABLE = 14'h0038;
  localparam logic [13:0] SKEW_A = 14'h0040;
  localparam logic [13:0] SKEW_B = 14'h0050;
  localparam logic [13:0] TWIDDLE = 14'h1000;

  localparam logic [31:0] LOOP_EN = 32'h1;
  localparam logic [31:0] REF_MANUAL = 32'h4;
  localparam logic [31:0] SWITCH_DONE = 32'h04;
  localparam logic [31:0] INTERRUPTED = 32'h08;

  // clocks, in ns
  localparam realtime A_HALF = 0.5;
  localparam realtime B_HALF = 0.66665;
  localparam realtime H_HALF = 1.25;
  localparam realtime DRIVE_DELAY = 0.2;

  // 8 cycles of the slower clock, the specification's shortest core reset
  localparam realtime RESET_LOW = 8 * 2 * B_HALF;

  int errors = 0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial
    forever #(A_HALF) clk_a = ~clk_a;

  // clk_b starts offset_ps after clk_a
  initial begin
    int offset_ps;
    if (!$value$plusargs("offset_ps=%d", offset_ps))
      offset_ps = CLK_B_START_PS;
    #(offset_ps / 1000.0);
    forever #(B_HALF) clk_b = ~clk_b;
  end

  initial begin
    #0.17;
    forever #(H_HALF) hclk = ~hclk;
  end

  // scan clock, tied low on the netlist
`ifndef TSC_NETLIST
  logic scan_clk = 1'b0;

  initial
    forever #5.0 scan_clk = ~scan_clk;
`endif

  // dut, every input defined from time zero
  logic        adc_valid = 1'b0;
  logic [47:0] adc_data = '0;
  wire         dout_valid;
  wire  [63:0] dout_data;
  wire  [7:0]  scan_out;
  logic        hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

  tsc dut (
    .clk_a      (clk_a),
    .clk_b      (clk_b),
    .core_rst_n (core_rst_n),
    .adc_valid  (adc_valid),
    .adc_data   (adc_data),
`ifdef TSC_NETLIST
    .scan_clk   (1'b0),
`else
    .scan_clk   (scan_clk),
`endif
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .dout_valid (dout_valid),
    .dout_data  (dout_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (3'd2),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq)
  );

  // AHB-Lite host, one transfer at a time; slave outputs are judged at the falling edge
  task automatic ahb_access(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("no AHB response at 0x%04h", addr));
        break;
      end
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b1, addr, data, rdata, error);
    if (AHB_JUDGE_RESPONSE && error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%04h refused", data, addr));
  endtask

  task automatic ahb_read(input logic [13:0] addr, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, addr, 32'h0, data, error);
    if (AHB_JUDGE_RESPONSE && error !== 1'b0)
      fail($sformatf("read of 0x%04h refused", addr));
  endtask
