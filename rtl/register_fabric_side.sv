// ---------------------------------------------------------------------------
// register_fabric_side.sv  AHB-Lite subordinate and fabric registers
// ---------------------------------------------------------------------------
module register_fabric_side (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        control_cache_enable,
  output logic        access_request,
  output logic        access_write,
  output logic [3:0]  access_select,
  output logic [1:0]  access_data,
  input  logic        access_acknowledge,
  input  logic [15:0] snapshot,
  input  logic        core_down,
  output logic        core_release,
  output logic [2:0]  inject_arm,
  output logic [2:0]  fetch_chunk,
  output logic [2:0]  store_op,
  input  logic [2:0]  inject_used
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0] WORD_CONTROL     = 10'h000;
  localparam logic [9:0] WORD_COMMAND     = 10'h001;
  localparam logic [9:0] WORD_INJECT      = 10'h002;
  localparam logic [9:0] WORD_STATUS      = 10'h003;
  localparam logic [9:0] WORD_BIST_FAIL   = 10'h004;
  localparam logic [9:0] WORD_FIRST_COUNT = 10'h008;
  localparam logic [9:0] WORD_LAST_COUNT  = 10'h00D;

  logic        fabric_reset;
  logic [9:0]  word;
  logic        transfer;
  logic        select_control;
  logic        select_inject;
  logic        select_core;
  logic        core_transfer;
  logic        fabric_read;
  logic        write_control;
  logic        write_inject;
  logic        waiting;
  logic        error_first;
  logic        handshake_idle;
  logic        raise_read;
  logic        raise_waiting;
  logic        complete;
  logic        access_load;
  logic        response_load;
  logic        abort;
  logic        start_error;
  logic        control_next;
  logic [2:0]  armed;
  logic [2:0]  arm_set;
  logic [2:0]  arm_clear;
  logic [2:0]  arm_done;
  logic [2:0]  armed_next;
  logic        positions_written;
  logic        fetch_chunk_write;
  logic        store_op_write;
  logic [2:0]  fetch_chunk_next;
  logic [2:0]  store_op_next;
  logic [31:0] control_value;
  logic [31:0] inject_value;
  logic [31:0] fabric_value;

  assign fabric_reset = !hresetn;

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------
  assign word           = haddr[11:2];
  assign transfer       = hsel && htrans[1] && hready;
  assign select_control = word == WORD_CONTROL;
  assign select_inject  = word == WORD_INJECT;
  assign select_core    = word == WORD_COMMAND
                       || word == WORD_STATUS
                       || word == WORD_BIST_FAIL
                       || (word >= WORD_FIRST_COUNT && word <= WORD_LAST_COUNT);
  assign core_transfer  = transfer && select_core;
  assign fabric_read    = transfer && !hwrite && !select_core;

  // Fabric writes land at the end of their data phase
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      write_control <= 1'b0;
      write_inject  <= 1'b0;
    end else begin
      write_control <= transfer && hwrite && select_control;
      write_inject  <= transfer && hwrite && select_inject;
    end
  end

  // ---------------------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------------------
  assign control_next = write_control ? hwdata[0] : control_cache_enable;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      control_cache_enable <= 1'b1;
    end else if (write_control) begin
      control_cache_enable <= hwdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // INJECT
  // ---------------------------------------------------------------------------
  // An arm bit is set by writing 1 and cleared by writing 0 or when the core
  // reports the injection applied. The request to the core rises only once the
  // previous report has returned to zero, so one arm gives one injection at most.
  assign arm_set    = {3{write_inject}} & hwdata[2:0] & ~armed;
  assign arm_clear  = {3{write_inject}} & ~hwdata[2:0];
  assign arm_done   = inject_arm & inject_used;
  assign armed_next = arm_set | (armed & ~arm_done & ~arm_clear);

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      armed      <= '0;
      inject_arm <= '0;
    end else begin
      armed      <= armed_next;
      inject_arm <= armed & ~inject_used;
    end
  end

  // Chunk and op numbers are locked while their arm bit stays set, because the
  // core samples them under the synchronized arm bit
  assign fetch_chunk_write = write_inject && !(armed[0] && hwdata[0]);
  assign store_op_write    = write_inject && !(armed[1] && hwdata[1]);
  assign fetch_chunk_next  = fetch_chunk_write ? hwdata[10:8] : fetch_chunk & {3{positions_written}};
  assign store_op_next     = store_op_write ? hwdata[14:12] : store_op & {3{positions_written}};

  // The positions have no reset, because the core may still sample them under an arm bit that a
  // fabric reset has cleared. They read as 0 until the first INJECT write after the reset.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      positions_written <= 1'b0;
    end else if (write_inject) begin
      positions_written <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (fetch_chunk_write && !fabric_reset) begin
      fetch_chunk <= hwdata[10:8];
    end
  end

  always_ff @(posedge hclk) begin
    if (store_op_write && !fabric_reset) begin
      store_op <= hwdata[14:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Core register handshake
  // ---------------------------------------------------------------------------
  // A new request waits until the previous acknowledge and any reset notice
  // have returned to zero. A core reset seen while waiting ends the transfer
  // with ERROR.
  assign handshake_idle = !access_request && !access_acknowledge && !core_release;
  assign start_error    = core_transfer && core_down;
  assign raise_read     = core_transfer && !core_down && !hwrite && handshake_idle;
  assign raise_waiting  = waiting && !core_down && handshake_idle;
  assign abort          = waiting && core_down;
  assign complete       = waiting && !core_down && access_request && access_acknowledge;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      waiting     <= 1'b0;
      error_first <= 1'b0;
    end else begin
      waiting     <= (core_transfer && !core_down) || (waiting && !complete && !abort);
      error_first <= start_error || abort;
    end
  end

  // The access fields have no reset. The core may still serve a request that a fabric reset has
  // withdrawn, and it samples them under a request that lags the reset by two clk edges.
  assign access_load = core_transfer && !fabric_reset;

  always_ff @(posedge hclk) begin
    if (access_load) begin
      access_write  <= hwrite;
      access_select <= haddr[5:2];
    end
  end

  // Write data is taken in the data phase, when the request rises
  always_ff @(posedge hclk) begin
    if (raise_waiting && access_write && !fabric_reset) begin
      access_data <= hwdata[1:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      access_request <= 1'b0;
    end else if (raise_read || raise_waiting) begin
      access_request <= 1'b1;
    end else if (complete || abort) begin
      access_request <= 1'b0;
    end
  end

  // Reset notice returned to the core once no request is outstanding. It is
  // set during hresetn so that a core leaving reset meanwhile is not held.
  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      core_release <= 1'b1;
    end else begin
      core_release <= core_down && !access_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  assign control_value = {31'b0, control_next};
  assign inject_value  = {17'b0, store_op_next, 1'b0, fetch_chunk_next, 5'b0, armed_next};
  assign fabric_value  = select_control ? control_value
                       : select_inject  ? inject_value
                       : 32'b0;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= !(core_transfer || (waiting && !complete));
      hresp     <= start_error || abort || error_first;
    end
  end

  assign response_load = fabric_reset || fabric_read || (complete && !access_write);

  always_ff @(posedge hclk) begin
    if (response_load) begin
      if (fabric_reset) begin
        hrdata <= '0;
      end else if (fabric_read) begin
        hrdata <= fabric_value;
      end else begin
        hrdata <= {16'b0, snapshot};
      end
    end
  end

endmodule
