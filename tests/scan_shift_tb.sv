// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through all chains of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD     = 10.0;
  localparam int  MAX_CYCLES = 4096;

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

  // Both clocks at the shift period, in phase
  initial begin
    clk  = 1'b0;
    hclk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk  = ~clk;
      hclk = ~hclk;
    end
  end

  // Shift mode, functional inputs held
  initial begin
    rst_n               = 1'b1;
    hresetn             = 1'b1;
    test_mode           = 1'b1;
    scan_en             = 1'b1;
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

  // One scan_in word a cycle in, one scan_out word a cycle out after the edge
  logic [15:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  string       response_file;
  int          cycles;
  int          response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: +stimulus, +response and +cycles (at most %0d) are required", MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(negedge clk);
      $fdisplay(response, "%h", scan_out);
    end
    $fclose(response);
    $display("SCAN SHIFT DONE: %0d cycles", cycles);
    $finish;
  end

endmodule
