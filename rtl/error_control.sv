// ---------------------------------------------------------------------------
// error_control.sv  Refetch, retry, redirect flush and head PC
// ---------------------------------------------------------------------------
module error_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        redirect_valid,
  input  logic        redirect_fence,
  input  logic        stream_start,
  input  logic [47:0] stream_pc,
  input  logic        next_marked,
  input  logic [8:0]  next_line,
  input  logic        next_error,
  input  logic        deliver_first,
  input  logic [3:0]  head_valid,
  input  logic [3:0]  head_compressed,
  input  logic        flag_delivered,
  output logic        flush,
  output logic        flush_fence,
  output logic        redirect,
  output logic        retry,
  output logic        refetch_valid,
  output logic [47:0] refetch_pc,
  output logic        invalidate_valid,
  output logic [5:0]  invalidate_set,
  output logic [1:0]  invalidate_way,
  output logic [2:0]  queue_error_count,
  output logic        refetch_event,
  output logic [2:0]  flag_count
);

  logic        refetch_decide;
  logic        refetch_raise;
  logic        queue_error;
  logic [7:0]  invalidate_line;
  logic [4:0]  advance;
  logic [5:0]  low_sum;
  logic [42:0] upper_plus_one;
  logic [47:0] head_pc_next;
  logic [47:0] head_pc;

  // Refetch decision
  // The redirect pin cancels a refetch decided in its own cycle. It passes through one gate to the
  // flop inputs below and drives no enable.
  assign refetch_decide = next_marked & ~retry & ~flush;
  assign refetch_raise  = refetch_decide & ~redirect_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      redirect         <= 1'b0;
      flush            <= 1'b0;
      flush_fence      <= 1'b0;
      refetch_valid    <= 1'b0;
      invalidate_valid <= 1'b0;
      queue_error      <= 1'b0;
    end else begin
      redirect         <= redirect_valid;
      flush            <= redirect_valid | refetch_decide;
      flush_fence      <= redirect_valid & redirect_fence;
      refetch_valid    <= refetch_raise;
      invalidate_valid <= refetch_raise & next_line[8];
      queue_error      <= next_error & (refetch_decide | deliver_first);
    end
  end

  always_ff @(posedge clk) begin
    invalidate_line <= next_line[7:0];
  end

  assign invalidate_set = invalidate_line[7:2];
  assign invalidate_way = invalidate_line[1:0];

  // Retry state
  always_ff @(posedge clk) begin
    if (reset || redirect) begin
      retry <= 1'b0;
    end else if (refetch_valid) begin
      retry <= 1'b1;
    end else if (deliver_first) begin
      retry <= 1'b0;
    end
  end

  // Head PC
  // It holds the PC of the oldest op on the pins, or of the next op when the head is empty, so in the
  // cycle of refetch_valid it is the PC of the marked op.
  always_comb begin
    advance = '0;
    for (int j = 0; j < 4; j++) begin
      if (head_valid[j]) begin
        advance += head_compressed[j] ? 5'd2 : 5'd4;
      end
    end
  end

  // The advance (at most 16) carries at most once out of bits 4:0. The upper increment is formed from
  // the flops alone and selected by that carry.
  assign low_sum        = {1'b0, head_pc[4:0]} + {1'b0, advance};
  assign upper_plus_one = head_pc[47:5] + 43'd1;
  assign head_pc_next   = {low_sum[5] ? upper_plus_one : head_pc[47:5], low_sum[4:0]};

  // No reset: every stream loads the head PC before its first op can reach the head.
  always_ff @(posedge clk) begin
    if (stream_start) begin
      head_pc <= stream_pc;
    end else if (|head_valid) begin
      head_pc <= head_pc_next;
    end
  end

  assign refetch_pc = head_pc;

  // Events
  assign queue_error_count = {2'b00, queue_error};
  assign refetch_event     = refetch_valid;
  assign flag_count        = {2'b00, flag_delivered};

endmodule
