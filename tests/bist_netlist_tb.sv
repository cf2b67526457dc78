// ---------------------------------------------------------------------------
// bist_netlist_tb.sv  Memory BIST through the register port on the netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real         CLK_PERIOD    = 1.1765;
  localparam real         HCLK_PERIOD   = 2.5;
  localparam logic [11:0] REG_COMMAND   = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;

  logic         clk;
  logic         rst_n;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [47:0]  fetch_pc;
  logic [255:0] fetch_data;
  logic [7:0]   fetch_parity;
  logic         redirect_valid;
  logic         redirect_fence;
  logic         redirect_translated;
  logic [47:0]  redirect_pc;
  logic         refetch_valid;
  logic [47:0]  refetch_pc;
  logic [3:0]   op_valid;
  logic [3:0]   op_flag;
  logic [255:0] op_data;
  logic [2:0]   op_credit;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  op_cache dut (.*);

  // ===========================================================================
  // Clocks and idle inputs
  // ===========================================================================
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
    fetch_valid         = 1'b0;
    fetch_pc            = '0;
    fetch_data          = '0;
    fetch_parity        = '0;
    redirect_valid      = 1'b0;
    redirect_fence      = 1'b0;
    redirect_translated = 1'b0;
    redirect_pc         = '0;
    op_credit           = '0;
    hsel                = 1'b0;
    haddr               = '0;
    htrans              = 2'b00;
    hwrite              = 1'b0;
    hsize               = 3'b010;
    hwdata              = '0;
    hready              = 1'b1;
  end

  int cycles;

  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // ===========================================================================
  // AHB-Lite manager
  // ===========================================================================
  task automatic stop(string message);
    $display("BIST NETLIST FAIL: %s", message);
    $fatal(1);
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    for (int waits = 0; hreadyout !== 1'b1; waits++) begin
      if (hresp === 1'b1 || waits > 20) begin
        stop($sformatf("%s %03h got ERROR or more than 20 wait states", write ? "write" : "read", address));
      end
      @(negedge hclk);
    end
    if (hresp !== 1'b0) begin
      stop($sformatf("%s %03h got ERROR", write ? "write" : "read", address));
    end
    read_data = hrdata;
  endtask

  // ===========================================================================
  // BIST run
  // ===========================================================================
  logic [11:0] expected;
  logic [31:0] status;
  logic [31:0] fail_bits;
  logic [31:0] unused;
  int          busy_reads;
  int          start_cycle;

  initial begin
    if (!$value$plusargs("expect_fail=%h", expected)) begin
      expected = '0;
    end

    // Both resets, then the invalidation sweep
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (120) @(negedge clk);

    start_cycle = cycles;
    ahb_transfer(1'b1, REG_COMMAND, 32'h2, unused);
    status = '0;
    for (int reads = 0; reads < 200 && !status[2]; reads++) begin
      ahb_transfer(1'b0, REG_STATUS, 32'h0, status);
      busy_reads += int'(status[1]);
    end
    if (!status[2] || busy_reads == 0) begin
      stop($sformatf("STATUS %08h, busy in %0d reads, never done", status, busy_reads));
    end
    $display("BIST NETLIST done within %0d clk cycles of the command, STATUS %08h", cycles - start_cycle, status);

    ahb_transfer(1'b0, REG_BIST_FAIL, 32'h0, fail_bits);
    if (fail_bits[11:0] !== expected || status[3] !== (expected != 0)) begin
      stop($sformatf("BIST_FAIL %03h and STATUS.bist_fail %b, expected %03h", fail_bits[11:0], status[3], expected));
    end
    $display("BIST NETLIST PASS: BIST_FAIL %03h as expected", fail_bits[11:0]);
    $finish;
  end

  initial begin
    #(4000 * CLK_PERIOD);
    stop("time-out");
  end

endmodule
