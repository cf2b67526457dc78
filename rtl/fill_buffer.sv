// ---------------------------------------------------------------------------
// fill_buffer.sv  Three-line fill buffer for decoded windows
// ---------------------------------------------------------------------------
module fill_buffer
  import op_cache_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             cache_enable,
  input  logic             mode,

  // Decoded groups, in program order
  input  logic             group_take,
  input  logic [3:0]       group_valid,
  input  logic [3:0][63:0] group_op,
  input  logic [3:0]       group_mark,
  input  logic [3:0][3:0]  group_index,
  input  logic [3:0][4:0]  group_end,
  input  logic             group_last,
  output logic             room,

  // Window being decoded
  input  logic [47:5]      window_pc,
  input  logic [3:0]       window_entry,
  input  logic [5:0]       window_match,
  input  logic             window_bad,
  input  logic [2:0]       window_tree,
  input  logic             discard,

  // Staged line
  output logic             fill_ready,
  output logic [5:0]       fill_set,
  output logic [1:0]       fill_way,
  output logic [63:0]      fill_tag,
  output logic [7:0][63:0] fill_ops,
  input  logic             fill_go,

  input  logic             inject_store_request,
  input  logic [2:0]       inject_store_op,
  output logic             inject_store_applied,

  output logic             drained,
  output logic             idle
);

  localparam int SLOTS = 3;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------
  // A line takes a slot with its first group. Lines are allocated and filled in order, so the
  // occupied slots always run from the fill pointer to the allocation pointer, and a window that
  // is not filled gives its slots back by moving the allocation pointer back to its line A.
  logic [1:0]       allocate_pointer;
  logic [1:0]       fill_pointer;
  logic [1:0]       used;
  logic             collecting;
  logic             has_b;
  logic [1:0]       slot_a;
  logic [1:0]       slot_b;
  logic             window_marked;
  logic             discard_pending;
  logic [SLOTS-1:0] ready;
  logic             group_b;
  logic             start_a;
  logic             start_b;
  logic             complete;
  logic             keep;
  logic [1:0]       current_a;
  logic [1:0]       current_b;
  logic             current_has_b;
  logic [1:0]       release_count;
  logic             stage_load;

  assign group_b       = group_index[0][3];
  assign room          = (group_b ? has_b : collecting) | (used != 2'(SLOTS));
  assign start_a       = group_take & ~collecting;
  assign start_b       = group_take & group_b & ~has_b;
  assign complete      = group_take & group_last;
  // A window with a failing fetch chunk is never filled, even where no instruction overlaps it
  assign keep          = cache_enable & ~discard_pending & ~window_bad & ~window_marked
                       & ~|(group_mark & group_valid);
  assign current_a     = collecting ? slot_a : allocate_pointer;
  assign current_b     = has_b ? slot_b : allocate_pointer;
  assign current_has_b = has_b | start_b;
  assign release_count = (complete & ~keep) ? (current_has_b ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      collecting      <= 1'b0;
      has_b           <= 1'b0;
      window_marked   <= 1'b0;
      discard_pending <= 1'b0;
    end else begin
      collecting      <= (collecting | group_take) & ~complete;
      has_b           <= (has_b | start_b) & ~complete;
      window_marked   <= (window_marked | (group_take & |(group_mark & group_valid))) & ~complete;
      discard_pending <= (discard_pending | discard) & ~complete;
    end
  end

  always_ff @(posedge clk) begin
    if (start_a) begin
      slot_a <= allocate_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (start_b) begin
      slot_b <= allocate_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      allocate_pointer <= '0;
      fill_pointer     <= '0;
      used             <= '0;
    end else begin
      if (complete & ~keep) begin
        allocate_pointer <= current_a;
      end else if (start_a | start_b) begin
        allocate_pointer <= next_slot(allocate_pointer);
      end
      if (stage_load) begin
        fill_pointer <= next_slot(fill_pointer);
      end
      used <= used + 2'(start_a | start_b) - release_count - 2'(stage_load);
    end
  end

  // ---------------------------------------------------------------------------
  // Op write
  // ---------------------------------------------------------------------------
  // Group ops are contiguous instructions of one line, so position p takes op p - base
  logic [2:0]       base;
  logic [1:0]       target;
  logic [7:0]       position_write;
  logic [7:0][63:0] position_op;
  logic [2:0]       last_position;
  logic [4:0]       last_end;

  assign base   = group_index[0][2:0];
  assign target = group_b ? current_b : current_a;

  always_comb begin
    position_write = '0;
    position_op    = '0;
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 4; j++) begin
        if (p >= j && 3'(p - j) == base && group_valid[j]) begin
          position_write[p] = 1'b1;
          position_op[p]    = group_op[j];
        end
      end
    end
  end

  always_comb begin
    last_position = base;
    last_end      = group_end[0];
    for (int j = 1; j < 4; j++) begin
      if (group_valid[j]) begin
        last_position = base + 3'(j);
        last_end      = group_end[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  logic [7:0][63:0] slot_ops   [SLOTS];
  logic [5:0]       slot_set   [SLOTS];
  logic [36:0]      slot_tag   [SLOTS];
  logic [3:0]       slot_entry [SLOTS];
  logic [4:0]       slot_end   [SLOTS];
  logic [3:0]       slot_count [SLOTS];
  logic             slot_found [SLOTS];
  logic [1:0]       slot_way   [SLOTS];
  logic             slot_avoid [SLOTS];
  logic [1:0]       slot_avoid_way [SLOTS];
  logic             slot_line_b [SLOTS];
  logic [2:0]       slot_tree   [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : slot
    logic is_a;
    logic is_b;
    logic write_here;

    assign is_a       = start_a & (allocate_pointer == 2'(s));
    assign is_b       = start_b & (allocate_pointer == 2'(s));
    assign write_here = group_take & (target == 2'(s));

    for (genvar p = 0; p < 8; p++) begin : position
      always_ff @(posedge clk) begin
        if (write_here && position_write[p]) begin
          slot_ops[s][p] <= position_op[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (is_a || is_b) begin
        slot_set[s]       <= window_pc[10:5];
        slot_tag[s]       <= window_pc[47:11];
        slot_found[s]     <= is_a ? window_match[2] : window_match[5];
        slot_way[s]       <= is_a ? window_match[1:0] : window_match[4:3];
        slot_avoid[s]     <= is_a & window_match[5];
        slot_avoid_way[s] <= window_match[4:3];
        slot_line_b[s]    <= is_b;
        slot_tree[s]      <= window_tree;
      end
    end

    // Line A starts at the window entry, line B where line A ends
    always_ff @(posedge clk) begin
      if (is_a) begin
        slot_entry[s] <= window_entry;
      end else if (complete && current_has_b && current_b == 2'(s)) begin
        slot_entry[s] <= slot_end[current_a][3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        slot_count[s] <= 4'(last_position) + 4'd1;
        slot_end[s]   <= last_end;
      end
    end

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        ready[s] <= 1'b0;
      end else if (complete && keep && (current_a == 2'(s) || (current_has_b && current_b == 2'(s)))) begin
        ready[s] <= 1'b1;
      end else if (stage_load && fill_pointer == 2'(s)) begin
        ready[s] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill stage
  // ---------------------------------------------------------------------------
  // The oldest complete line moves to the fill stage with its way, tag word and ops, which frees
  // its slot and lets the fill cycle drive the macros from flops. The victim comes from the set's
  // pseudo-LRU tree as read when the line was allocated; a stale tree costs only replacement
  // quality. Line B keeps away from the way that line A was given, and line A from a way already
  // holding line B.
  logic [2:0]  tree;
  logic [1:0]  oldest_way;
  logic        avoid;
  logic [1:0]  avoid_way;
  logic [1:0]  victim_way;
  logic [1:0]  candidate_way;
  logic [1:0]  last_way;
  logic [62:0] staged_tag;
  logic        inject_done;
  logic        inject_now;

  assign stage_load    = ready[fill_pointer] & (~fill_ready | fill_go);
  assign tree          = slot_tree[fill_pointer];
  assign oldest_way    = tree[0] ? {1'b1, tree[2]} : {1'b0, tree[1]};
  assign avoid         = slot_line_b[fill_pointer] | slot_avoid[fill_pointer];
  assign avoid_way     = slot_line_b[fill_pointer] ? last_way : slot_avoid_way[fill_pointer];
  assign victim_way    = (avoid && oldest_way == avoid_way) ? {oldest_way[1], ~oldest_way[0]} : oldest_way;
  assign candidate_way = slot_found[fill_pointer] ? slot_way[fill_pointer] : victim_way;

  // Tag parity is formed in the fill cycle, where the path to the macro is short
  assign fill_tag = {^staged_tag, staged_tag};

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      fill_ready <= 1'b0;
    end else if (stage_load || fill_go) begin
      fill_ready <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      fill_set   <= slot_set[fill_pointer];
      fill_way   <= candidate_way;
      last_way   <= candidate_way;
      staged_tag <= tag_word(slot_tag[fill_pointer], slot_entry[fill_pointer], slot_end[fill_pointer],
                             slot_count[fill_pointer], mode);
    end
  end

  assign inject_now = inject_store_request & ~inject_done;

  logic [7:0][63:0] staged_ops;

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_ops <= slot_ops[fill_pointer];
    end
  end

  for (genvar p = 0; p < 8; p++) begin : inject
    assign fill_ops[p] = {staged_ops[p][63] ^ (inject_now & (inject_store_op == 3'(p))), staged_ops[p][62:0]};
  end

  assign inject_store_applied = fill_go & cache_enable & inject_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_store_request & (inject_done | inject_store_applied);
    end
  end

  assign drained = ~|ready & ~fill_ready;
  assign idle    = (used == 2'd0) & ~fill_ready & ~inject_done;

endmodule
