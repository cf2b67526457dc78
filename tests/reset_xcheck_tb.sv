// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv  Four-state check of control outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD    = 1.1765;
  localparam real HCLK_PERIOD   = 2.5;
  localparam int  RESET_CYCLES  = 6;
  localparam int  ACTING_CYCLES = 2;
  localparam int  RUN_CYCLES    = 600;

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
  // Clocks and inputs
  // ===========================================================================
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Every window holds eight NOPs (addi x0, x0, 0)
  initial begin
    fetch_valid         = 1'b0;
    fetch_pc            = '0;
    fetch_data          = {8{32'h0000_0013}};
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
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = '0;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fetch_parity[k] = ^fetch_data[32 * k +: 32];
    end
  end

  // Rename returns every credit in the next cycle
  always @(negedge clk) begin
    op_credit <= 3'($countones(op_valid));
  end

  // ===========================================================================
  // Unknown checks
  // ===========================================================================
  bit checking;
  int cycles;
  int samples;
  int failures;
  int windows;
  int ops;

  always @(posedge clk) begin
    cycles  <= cycles + 1;
    windows <= windows + int'(fetch_valid === 1'b1 && fetch_ready === 1'b1);
    ops     <= ops + $countones(op_valid);
  end

  task automatic check_known(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("XCHECK %0.3f ns: %s = %b", $realtime, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("fetch_ready", 16'(fetch_ready));
      check_known("op_valid", 16'(op_valid));
      check_known("op_flag", 16'(op_flag));
      check_known("refetch_valid", 16'(refetch_valid));
      check_known("scan_out", scan_out);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      check_known("hreadyout", 16'(hreadyout));
      check_known("hresp", 16'(hresp));
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  task automatic send_window(logic [47:0] pc);
    fetch_pc    = pc;
    fetch_valid = 1'b1;
    while (fetch_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    fetch_valid = 1'b0;
  endtask

  task automatic send_stream(logic [47:0] start, int count);
    for (int w = 0; w < count; w++) begin
      send_window(start + 48'(32 * w));
    end
  endtask

  task automatic ahb_read(logic [11:0] address);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    for (int waits = 0; waits < 40 && hreadyout !== 1'b1; waits++) begin
      @(negedge hclk);
    end
  endtask

  initial begin
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (ACTING_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Sweep, a cold pass, then the same windows again as hits
    send_stream(48'h1000, 6);
    repeat (40) @(negedge clk);
    redirect_valid = 1'b1;
    redirect_pc    = 48'h1000;
    @(negedge clk);
    redirect_valid = 1'b0;
    send_stream(48'h1000, 6);

    // Fabric and core registers
    ahb_read(12'h000);
    ahb_read(12'h00C);
    ahb_read(12'h020);

    while (cycles < RUN_CYCLES) begin
      @(negedge clk);
    end
    $display("XCHECK %0d windows accepted, %0d ops delivered", windows, ops);
    if (failures == 0 && ops > 0) begin
      $display("RESET XCHECK PASS: %0d clk cycles, %0d samples, no unknown control output", cycles, samples);
      $finish;
    end
    $display("RESET XCHECK FAIL: %0d of %0d samples unknown in %0d clk cycles, %0d ops delivered",
             failures, samples, cycles, ops);
    $fatal(1);
  end

  initial begin
    #(4 * RUN_CYCLES * CLK_PERIOD);
    $display("RESET XCHECK FAIL: time-out");
    $fatal(1);
  end

endmodule
