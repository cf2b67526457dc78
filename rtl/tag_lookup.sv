// ---------------------------------------------------------------------------
// tag_lookup.sv  Tag read, compare, hit queue and sweep
// ---------------------------------------------------------------------------
module tag_lookup
  import op_cache_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     flush,
  input  logic                     flush_fence,
  input  logic                     redirect,
  input  logic                     redirect_translated,
  input  logic                     cache_enable,

  // Window at the lookup pointer
  input  logic                     look_valid,
  input  logic [1:0]               look_index,
  input  logic [15:0]              look_long,
  input  logic [7:0]               look_bad,
  input  logic [47:1]              look_pc,
  input  logic                     look_first,
  input  logic [ID_WIDTH-1:0]      look_id,
  output logic                     look_go,
  output logic [3:0]               look_entry,

  // Lookup result
  output logic                     resolve_valid,
  output logic [1:0]               resolve_index,
  output logic                     resolve_hit,
  output logic [5:0]               resolve_match,
  output logic                     resolve_miss,

  // Hit queue head, read by the op store
  output logic                     hit_valid,
  output logic [5:0]               hit_set,
  output logic [1:0]               hit_way_a,
  output logic [1:0]               hit_way_b,
  output logic                     hit_two_lines,
  output logic [3:0]               hit_count_a,
  output logic [3:0]               hit_count_b,
  output logic [ID_WIDTH-1:0]      hit_id,
  input  logic                     hit_pop,

  // Fill
  input  logic                     fill_ready,
  input  logic                     fill_write,
  input  logic [1:0]               fill_way,
  input  logic [5:0]               fill_set,
  input  logic [63:0]              fill_tag,
  output logic                     fill_conflict,
  output logic                     mode,

  // Refetched line
  input  logic                     invalidate_valid,
  input  logic [5:0]               invalidate_set,
  input  logic [1:0]               invalidate_way,

  // Drain, sweep and BIST
  input  logic                     invalidate_request,
  output logic                     invalidate_busy,
  input  logic                     bist_hold,
  input  logic                     bist_active,
  input  logic                     others_drained,
  input  logic                     decoder_waiting,
  output logic                     drained,
  output logic                     discard_fill,
  output logic                     hold_next,
  output logic                     sweep_active,
  output logic [5:0]               sweep_set,
  output logic                     busy,

  // Tag macro BIST port
  input  logic                     bist_read_enable,
  input  logic                     bist_write_enable,
  input  logic [5:0]               bist_address,
  input  logic                     bist_data,
  input  logic                     bist_compare,
  input  logic                     bist_expect,
  output logic [3:0]               bist_mismatch,

  // Events
  output logic                     fetch_error_event,
  output logic [2:0]               tag_error_count
);

  localparam int HIT_DEPTH = 3;

  // ---------------------------------------------------------------------------
  // Sweep and drain control
  // ---------------------------------------------------------------------------
  logic       sweep_next;
  logic       sweep_start;
  logic       command_pending;
  logic       lookup_block;
  logic       pipeline_empty;

  assign drained      = pipeline_empty & others_drained & ~sweep_active;
  assign sweep_start  = flush_fence | (command_pending & drained & ~bist_hold);
  assign sweep_next   = sweep_start | (sweep_active & (sweep_set != 6'd63));
  assign lookup_block = sweep_active | bist_active;

  // A decoder stopped at a straddle keeps its window through the sweep or BIST, but not its fill.
  // The flag is registered; the window cannot complete while the decoder waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_fill <= 1'b0;
    end else begin
      discard_fill <= (bist_hold | command_pending) & decoder_waiting & drained;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
    end else begin
      sweep_active <= sweep_next;
      sweep_set    <= sweep_start ? 6'd0 : sweep_set + 6'(sweep_active);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= (command_pending | invalidate_request) & ~sweep_start;
    end
  end

  // Every sweep shows as busy, the one after rst_n and after a fence included
  assign invalidate_busy = command_pending | sweep_active;
  assign hold_next       = sweep_next | command_pending | invalidate_request | bist_hold;

  // ---------------------------------------------------------------------------
  // Translation mode
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= 1'b0;
    end else if (redirect) begin
      mode <= redirect_translated;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: tag read and predecode
  // ---------------------------------------------------------------------------
  logic [1:0]          hit_count;
  logic                compare_valid;
  logic [1:0]          compare_index;
  logic [36:0]         compare_tag;
  logic [5:0]          compare_set;
  logic [3:0]          compare_entry;
  logic [15:0]         compare_start;
  logic                compare_bad;
  logic [ID_WIDTH-1:0] compare_id;
  logic                straddle_carry;
  logic [15:0]         look_start;
  logic                look_straddle;

  // Room is counted before this cycle's pop, so a result always finds a free hit queue entry.
  // A tag read waits while a staged fill targets its set, so the fill never has to watch it.
  assign look_go    = look_valid & ~lookup_block & ~flush
                    & (3'(hit_count) + 3'(compare_valid) <= 3'(HIT_DEPTH - 1))
                    & ~(fill_ready & (look_pc[10:5] == fill_set));
  assign look_entry = look_first ? look_pc[4:1] : {3'b000, straddle_carry};

  window_predecode predecode (
    .long_instruction (look_long),
    .entry            (look_entry),
    .start            (look_start),
    .straddle         (look_straddle)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      straddle_carry <= 1'b0;
    end else if (look_go) begin
      straddle_carry <= look_straddle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= look_go;
    end
  end

  always_ff @(posedge clk) begin
    if (look_go) begin
      compare_index <= look_index;
      compare_tag   <= look_pc[47:11];
      compare_set   <= look_pc[10:5];
      compare_entry <= look_entry;
      compare_start <= look_start;
      compare_bad   <= |look_bad;
      compare_id    <= look_id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_error_event <= 1'b0;
    end else begin
      fetch_error_event <= look_go & (|look_bad);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag macros
  // ---------------------------------------------------------------------------
  logic [3:0][63:0] tag_read;
  logic [3:0]       tag_write;
  logic [3:0][5:0]  tag_address;
  logic [3:0][63:0] tag_data;
  logic             parity_pending;
  logic [5:0]       parity_set;
  logic [3:0]       parity_ways;

  // Write priority: sweep, refetched line, fill, then a word that failed parity. Address and
  // data follow the staged fill, so only the write enable waits for the fill decision. A parity
  // invalidate that loses is dropped; the word keeps failing and keeps missing.
  for (genvar w = 0; w < 4; w++) begin : tag_memory_way
    logic fill_here;
    logic fill_staged;
    logic invalidate_here;

    assign fill_here       = fill_write & (fill_way == 2'(w));
    assign fill_staged     = fill_ready & (fill_way == 2'(w));
    assign invalidate_here = invalidate_valid & (invalidate_way == 2'(w));
    assign tag_write[w]    = sweep_active | invalidate_here | fill_here
                           | (parity_pending & parity_ways[w] & ~fill_staged);

    always_comb begin
      tag_address[w] = parity_set;
      tag_data[w]    = '0;
      if (sweep_active) begin
        tag_address[w] = sweep_set;
      end else if (invalidate_here) begin
        tag_address[w] = invalidate_set;
      end else if (fill_staged) begin
        tag_address[w] = fill_set;
        tag_data[w]    = fill_tag;
      end
    end

    tag_memory memory (
      .clk               (clk),
      .read_enable       (look_go),
      .read_address      (look_pc[10:5]),
      .read_data         (tag_read[w]),
      .write_enable      (tag_write[w]),
      .write_address     (tag_address[w]),
      .write_data        (tag_data[w]),
      .bist_active       (bist_active),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_data         (bist_data),
      .bist_compare      (bist_compare),
      .bist_expect       (bist_expect),
      .bist_mismatch     (bist_mismatch[w])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 2: line split
  // ---------------------------------------------------------------------------
  // Prefix counts of instruction starts; the ninth start is where line A ends and line B begins
  logic [4:0][15:0][4:0] start_count;
  logic [4:0]            instruction_count;
  logic [15:0]           line_b_entry;
  logic                  two_lines;
  logic [3:0]            count_a;
  logic [3:0]            count_b;

  for (genvar level = 0; level <= 4; level++) begin : prefix
    for (genvar h = 0; h < 16; h++) begin : halfword
      if (level == 0) begin : single
        assign start_count[level][h] = 5'(compare_start[h]);
      end else if (h >= (1 << (level - 1))) begin : sum
        assign start_count[level][h] = start_count[level-1][h] + start_count[level-1][h - (1 << (level - 1))];
      end else begin : pass
        assign start_count[level][h] = start_count[level-1][h];
      end
    end
  end

  // Line B's key as a one-hot halfword, compared against each way's decoded entry field
  for (genvar h = 0; h < 16; h++) begin : ninth
    assign line_b_entry[h] = compare_start[h] & (start_count[4][h] == 5'd9);
  end

  assign instruction_count = start_count[4][15];
  assign two_lines         = instruction_count > 5'd8;
  assign count_a           = two_lines ? 4'd8 : instruction_count[3:0];
  assign count_b           = 4'(instruction_count - 5'd8);

  // ---------------------------------------------------------------------------
  // Stage 2: compare
  // ---------------------------------------------------------------------------
  logic [3:0] parity_bad;
  logic [3:0] match_a;
  logic [3:0] match_b;
  logic [1:0] way_a;
  logic [1:0] way_b;
  logic       found_a;
  logic       found_b;
  logic       hit;

  for (genvar w = 0; w < 4; w++) begin : compare
    logic same_line;

    assign parity_bad[w] = ^tag_read[w];
    assign same_line     = ~parity_bad[w]
                         & tag_read[w][TAG_VALID]
                         & (tag_read[w][TAG_PC +: 37] == compare_tag)
                         & (tag_read[w][TAG_MODE] == mode);
    assign match_a[w]    = same_line & (tag_read[w][TAG_ENTRY +: 4] == compare_entry);
    assign match_b[w]    = same_line & line_b_entry[tag_read[w][TAG_ENTRY +: 4]];
  end

  always_comb begin
    way_a = '0;
    way_b = '0;
    for (int w = 3; w >= 0; w--) begin
      if (match_a[w]) begin
        way_a = 2'(w);
      end
      if (match_b[w]) begin
        way_b = 2'(w);
      end
    end
  end

  assign found_a = |match_a;
  assign found_b = two_lines & (|match_b);
  assign hit     = cache_enable & ~compare_bad & found_a & (~two_lines | found_b);

  assign resolve_valid     = compare_valid & ~flush;
  assign resolve_index     = compare_index;
  assign resolve_hit       = hit;
  assign resolve_match     = {found_b, way_b, found_a, way_a};
  assign resolve_miss      = resolve_valid & ~hit;

  // Failed tag words are cleared in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_pending <= 1'b0;
    end else begin
      parity_pending <= resolve_valid & (|parity_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      parity_set  <= compare_set;
      parity_ways <= parity_bad;
    end
  end

  always_comb begin
    tag_error_count = '0;
    for (int w = 0; w < 4; w++) begin
      tag_error_count = tag_error_count + 3'(parity_pending & parity_ways[w]);
    end
  end

  // ---------------------------------------------------------------------------
  // Hit queue
  // ---------------------------------------------------------------------------
  // A shift queue, so the head that addresses the data macros comes straight from flops. Every
  // lookup result is written behind the last entry, and only a hit counts it, which keeps the
  // late hit decision off the entry enables.
  typedef struct packed {
    logic [5:0]          set;
    logic [1:0]          way_a;
    logic [1:0]          way_b;
    logic                two_lines;
    logic [3:0]          count_a;
    logic [3:0]          count_b;
    logic [ID_WIDTH-1:0] id;
  } hit_entry_t;

  hit_entry_t          hit_queue [HIT_DEPTH];
  hit_entry_t          hit_new;
  logic                hit_push;
  logic [1:0]          hit_count_next;

  assign hit_push = resolve_valid & hit;
  assign hit_new  = {compare_set, way_a, way_b, two_lines, count_a, count_b, compare_id};

  for (genvar k = 0; k < HIT_DEPTH; k++) begin : hit_slot
    logic       shift;
    logic       load;
    hit_entry_t incoming;

    assign shift = hit_pop & (2'(k) < hit_count);
    assign load  = compare_valid & (2'(k) == hit_count - 2'(hit_pop));

    if (k < HIT_DEPTH - 1) begin : inner
      assign incoming = load ? hit_new : hit_queue[k+1];
    end else begin : last
      assign incoming = hit_new;
    end

    always_ff @(posedge clk) begin
      if (shift || load) begin
        hit_queue[k] <= incoming;
      end
    end
  end

  assign hit_count_next = hit_count + 2'(hit_push) - 2'(hit_pop);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count_next;
    end
  end

  hit_entry_t hit_head;

  assign hit_head      = hit_queue[0];
  assign hit_valid     = hit_count != 2'd0;
  assign hit_set       = hit_head.set;
  assign hit_way_a     = hit_head.way_a;
  assign hit_way_b     = hit_head.way_b;
  assign hit_two_lines = hit_head.two_lines;
  assign hit_count_a   = hit_head.count_a;
  assign hit_count_b   = hit_head.count_b;
  assign hit_id        = hit_head.id;

  // ---------------------------------------------------------------------------
  // Fill hazard
  // ---------------------------------------------------------------------------
  // No fill while a lookup of the same set sits between its tag read and its data read
  always_comb begin
    fill_conflict = compare_valid & (compare_set == fill_set);
    for (int k = 0; k < HIT_DEPTH; k++) begin
      hit_entry_t waiting;
      waiting        = hit_queue[k];
      fill_conflict |= (2'(k) < hit_count) & (waiting.set == fill_set);
    end
  end

  assign pipeline_empty = ~look_valid & ~compare_valid & (hit_count == 2'd0);
  assign busy           = look_valid | compare_valid | (hit_count != 2'd0) | parity_pending
                        | sweep_active | command_pending;

endmodule
