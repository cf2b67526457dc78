// ---------------------------------------------------------------------------
// register_core_side.sv  Core-domain counters, snapshot and control pulses
// ---------------------------------------------------------------------------
module register_core_side (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        reset,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [3:0]  access_select,
  input  logic [1:0]  access_data,
  output logic        access_acknowledge,
  output logic [15:0] snapshot,
  output logic        core_down,
  input  logic        core_release,
  input  logic [2:0]  inject_arm,
  input  logic [2:0]  fetch_chunk,
  input  logic [2:0]  store_op,
  output logic [2:0]  inject_used,
  input  logic        fetch_error_event,
  input  logic [2:0]  store_error_count,
  input  logic [2:0]  queue_error_count,
  input  logic [2:0]  tag_error_count,
  input  logic        refetch_event,
  input  logic [2:0]  flag_count,
  input  logic        invalidate_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  output logic        invalidate_request,
  output logic        bist_start,
  output logic        inject_fetch_request,
  output logic [2:0]  inject_fetch_chunk,
  input  logic        inject_fetch_applied,
  output logic        inject_store_request,
  output logic [2:0]  inject_store_op,
  input  logic        inject_store_applied,
  output logic        inject_queue_request,
  input  logic        inject_queue_applied,
  output logic        busy,
  output logic        invalidate_next,
  output logic        bist_start_next
);

  // ---------------------------------------------------------------------------
  // Register selects (address bits 5:2)
  // ---------------------------------------------------------------------------
  localparam logic [3:0] SELECT_COMMAND     = 4'h1;
  localparam logic [3:0] SELECT_STATUS      = 4'h3;
  localparam logic [3:0] SELECT_BIST_FAIL   = 4'h4;
  localparam logic [3:0] SELECT_FIRST_COUNT = 4'h8;
  localparam int         COUNTERS           = 6;

  logic [2:0]  event_input [COUNTERS];
  logic [2:0]  event_count [COUNTERS];
  logic [15:0] counter     [COUNTERS];
  logic        serve;
  logic        operation_load;
  logic        snapshot_load;
  logic        performing;
  logic        operation_write;
  logic [3:0]  operation_select;
  logic [1:0]  operation_data;
  logic        command_write;
  logic [3:0]  counter_index;
  logic [15:0] status_value;
  logic [15:0] snapshot_value;
  logic [2:0]  inject_request;
  logic [2:0]  inject_applied;
  logic [2:0]  used_next;
  logic [2:0]  request_next;

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------
  assign event_input[0] = {2'b00, fetch_error_event};
  assign event_input[1] = store_error_count;
  assign event_input[2] = queue_error_count;
  assign event_input[3] = tag_error_count;
  assign event_input[4] = {2'b00, refetch_event};
  assign event_input[5] = flag_count;

  // Events are registered first because their sources are far away. The event registers load in
  // every cycle on the free-running clock: an enable would be the OR of the far events themselves,
  // and a clock gate on it would sit at the root with a few hundred ps for that OR.
  logic any_event;

  always_comb begin
    any_event = 1'b0;
    for (int index = 0; index < COUNTERS; index++) begin
      any_event |= event_input[index] != 3'd0;
    end
  end

  always_ff @(posedge free_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      event_count[index] <= reset ? 3'd0 : event_input[index];
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : counter_bank
    logic [16:0] sum;
    logic        load;

    assign sum  = {1'b0, counter[index]} + {14'b0, event_count[index]};
    assign load = reset || event_count[index] != 3'd0;

    always_ff @(posedge clk) begin
      if (load) begin
        if (reset) begin
          counter[index] <= '0;
        end else begin
          counter[index] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset notice
  // ---------------------------------------------------------------------------
  // Set by every core reset and held until the fabric side has seen it, so
  // that a short reset still ends a waiting transfer with ERROR.
  always_ff @(posedge clk) begin
    if (reset) begin
      core_down <= 1'b1;
    end else if (core_release) begin
      core_down <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request and acknowledge
  // ---------------------------------------------------------------------------
  // The held fabric fields are taken one cycle before the acknowledge rises. The registers that
  // react to a synchronized level in the cycle it arrives run on the free-running clock.
  assign serve          = access_request && !performing && !access_acknowledge && !core_down;
  assign operation_load = reset || serve;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      performing <= 1'b0;
    end else begin
      performing <= serve;
    end
  end

  always_ff @(posedge free_clk) begin
    if (operation_load) begin
      if (reset) begin
        operation_write  <= 1'b0;
        operation_select <= '0;
        operation_data   <= '0;
      end else begin
        operation_write  <= access_write;
        operation_select <= access_select;
        operation_data   <= access_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      access_acknowledge <= 1'b0;
    end else if (performing) begin
      access_acknowledge <= 1'b1;
    end else if (!access_request) begin
      access_acknowledge <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  assign counter_index = operation_select - SELECT_FIRST_COUNT;
  assign status_value  = {12'b0, |bist_fail, bist_done, bist_busy, invalidate_busy};
  assign snapshot_load = performing && !operation_write;

  always_comb begin
    if (operation_select == SELECT_STATUS) begin
      snapshot_value = status_value;
    end else if (operation_select == SELECT_BIST_FAIL) begin
      snapshot_value = {4'b0, bist_fail};
    end else if (operation_select >= SELECT_FIRST_COUNT && counter_index < 4'(COUNTERS)) begin
      snapshot_value = counter[counter_index[2:0]];
    end else begin
      snapshot_value = '0;
    end
  end

  // The snapshot has no reset. The fabric may still complete a read served just before a core
  // reset, and it takes the snapshot under an acknowledge that lags the reset by two hclk edges.
  always_ff @(posedge clk) begin
    if (snapshot_load) begin
      snapshot <= snapshot_value;
    end
  end

  // ---------------------------------------------------------------------------
  // COMMAND pulses
  // ---------------------------------------------------------------------------
  // A write with both bits set starts only the BIST, which leaves every tag
  // invalid anyway.
  assign command_write   = performing && operation_write && operation_select == SELECT_COMMAND;
  assign invalidate_next = command_write && operation_data[0] && !operation_data[1];
  assign bist_start_next = command_write && operation_data[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      invalidate_request <= 1'b0;
      bist_start         <= 1'b0;
    end else begin
      invalidate_request <= invalidate_next;
      bist_start         <= bist_start_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Parity injection
  // ---------------------------------------------------------------------------
  // A request rises when its arm arrives and falls after the cycle in which
  // it is applied. It stays low until the arm has dropped and risen again.
  assign inject_request = {inject_queue_request, inject_store_request, inject_fetch_request};
  assign inject_applied = {inject_queue_applied, inject_store_applied, inject_fetch_applied};
  assign used_next      = inject_arm & (inject_used | (inject_request & inject_applied));
  assign request_next   = inject_arm & ~used_next;

  always_ff @(posedge free_clk) begin
    if (reset) begin
      inject_used          <= '0;
      inject_fetch_request <= 1'b0;
      inject_store_request <= 1'b0;
      inject_queue_request <= 1'b0;
    end else begin
      inject_used          <= used_next;
      inject_fetch_request <= request_next[0];
      inject_store_request <= request_next[1];
      inject_queue_request <= request_next[2];
    end
  end

  // Chunk and op numbers are taken on the edge at which the request rises
  always_ff @(posedge free_clk) begin
    if (reset) begin
      inject_fetch_chunk <= '0;
    end else if (inject_arm[0] && !inject_used[0] && !inject_fetch_request) begin
      inject_fetch_chunk <= fetch_chunk;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset) begin
      inject_store_op <= '0;
    end else if (inject_arm[1] && !inject_used[1] && !inject_store_request) begin
      inject_store_op <= store_op;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------
  // The counters, snapshot, acknowledge, reset notice and command pulses change only in the
  // cycle after a serve, an acknowledge or an event, or while the reset notice is set.
  assign busy = serve || performing || access_acknowledge || core_down || any_event;

endmodule
