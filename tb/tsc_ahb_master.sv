// AHB-Lite master for the testbench, one transfer or a pipelined sequence at a time
module tsc_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // a stuck slave fails the run, the averager pass being the longest legal stall
  localparam int MAX_WAITS = 4000;

  // Inputs change 0.2 ns after a rising edge of hclk, well inside the 1.25 ns budget,
  // and slave outputs are judged at the falling edge, where they are settled.
  localparam realtime DRIVE_DELAY = 0.2;

  int errors = 0;
  int last_waits = 0;
  logic aborted = 1'b0;

  // the hclk edge that took the address phase of the last sequence's first transfer
  realtime address_time = -1.0;

  // pipelined sequence
  logic        seq_write [0:7];
  logic [13:0] seq_addr [0:7];
  logic [2:0]  seq_size [0:7];
  logic [31:0] seq_wdata [0:7];
  logic [31:0] seq_rdata [0:7];
  logic        seq_error [0:7];
  int          seq_waits [0:7];

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL ahb: %s at %0t ps", text, $time);
  endtask

  task automatic drive_address(input int i);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = seq_addr[i];
    hwrite = seq_write[i];
    hsize = seq_size[i];
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  // A master in reset drives IDLE at once, and from the edge that samples hresetn low it
  // no longer drives the data of the transfer it abandoned.
  task automatic abandon();
    aborted = 1'b1;
    drive_idle();
    @(posedge hclk);
    #(DRIVE_DELAY);
    hwdata = '0;
  endtask

  // Runs transfers 0 to count-1 from seq_* with every address phase overlapping the
  // previous data phase. A fall of hresetn abandons the sequence and sets aborted.
  // With now set, the caller stands DRIVE_DELAY after a rising edge, and the first
  // address phase is taken at the next edge whatever hreadyout shows.
  task automatic run(input int count, input bit now = 1'b0);
    bit first_error_cycle;
    aborted = 1'b0;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      while (hreadyout !== 1'b1 && hresetn === 1'b1) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
      end
    end
    drive_address(0);
    @(posedge hclk);
    address_time = $realtime;
    for (int i = 0; i < count; i++) begin
      #(DRIVE_DELAY);
      if (hresetn !== 1'b1) begin
        abandon();
        return;
      end
      if (i + 1 < count)
        drive_address(i + 1);
      else
        drive_idle();
      hwdata = seq_write[i] ? seq_wdata[i] : 32'h0;
      seq_waits[i] = 0;
      first_error_cycle = 1'b0;
      forever begin
        @(negedge hclk);
        if (hresetn !== 1'b1) begin
          abandon();
          return;
        end
        if (hreadyout === 1'b1) begin
          if (hresp !== 1'b0 && hresp !== 1'b1)
            fail($sformatf("hresp unknown at 0x%04h", seq_addr[i]));
          if (hresp === 1'b1 && !first_error_cycle)
            fail($sformatf("one-cycle ERROR at 0x%04h", seq_addr[i]));
          seq_error[i] = hresp;
          seq_rdata[i] = hrdata;
          break;
        end
        if (hreadyout !== 1'b0)
          fail($sformatf("hreadyout unknown at 0x%04h", seq_addr[i]));
        if (hresp === 1'b1)
          first_error_cycle = 1'b1;
        else if (first_error_cycle)
          fail($sformatf("ERROR response dropped before its second cycle at 0x%04h", seq_addr[i]));
        seq_waits[i]++;
        if (seq_waits[i] > MAX_WAITS) begin
          fail($sformatf("no response at 0x%04h", seq_addr[i]));
          $display("BENCH FAIL ahb transfer timed out");
          $finish;
        end
      end
      @(posedge hclk);
    end
    last_waits = seq_waits[count - 1];
  endtask

  // One process runs every sequence, and callers hand theirs over. Verilator copies a
  // timed task into each process that calls it, so this keeps the bench small.
  event requested;
  event served;
  int issued_count = 0;
  bit issued_now = 1'b0;

  initial
    forever begin
      @(requested);
      run(issued_count, issued_now);
      -> served;
    end

  task automatic issue(input int count, input bit now = 1'b0);
    issued_count = count;
    issued_now = now;
    -> requested;
    @(served);
  endtask

  task automatic access(input logic write, input logic [13:0] addr, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                        input bit now = 1'b0);
    seq_write[0] = write;
    seq_addr[0] = addr;
    seq_size[0] = size;
    seq_wdata[0] = wdata;
    issue(1, now);
    rdata = seq_rdata[0];
    error = seq_error[0];
  endtask

  task automatic write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    access(1'b1, addr, 3'd2, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("write 0x%08h to 0x%04h got ERROR", data, addr));
  endtask

  task automatic read(input logic [13:0] addr, output logic [31:0] data);
    logic error;
    access(1'b0, addr, 3'd2, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%04h got ERROR", addr));
  endtask

  task automatic expect_error(input logic write, input logic [13:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    access(write, addr, size, wdata, rdata, error);
    if (error !== 1'b1)
      fail($sformatf("%s of 0x%04h with size %0d was not refused", write ? "write" : "read", addr, size));
  endtask

  task automatic check(input logic [13:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                       input string name);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, addr, data, expected, mask));
  endtask

endmodule
