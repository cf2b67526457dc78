// ---------------------------------------------------------------------------
// decoder.sv  Four-wide RV64GC decoder with op parity
// ---------------------------------------------------------------------------
module decoder (
  input  logic             clk,
  input  logic             reset,
  input  logic             flush,
  input  logic             window_valid,
  input  logic [255:0]     window_data,
  input  logic [7:0]       window_bad,
  input  logic [3:0]       window_entry,
  input  logic             next_valid,
  input  logic [15:0]      next_halfword,
  input  logic             next_bad,
  output logic             window_done,
  output logic             window_straddle,
  input  logic             group_ready,
  output logic [3:0]       group_valid,
  output logic [3:0][63:0] group_op,
  output logic [3:0]       group_mark,
  output logic [3:0][3:0]  group_index,
  output logic [3:0][4:0]  group_end,
  output logic             group_last,
  output logic             busy,
  output logic             waiting_next
);

  // Walker
  logic             active;
  logic [15:0]      position;
  logic [3:0]       index;
  logic [15:0]      entry_position;
  logic [15:0]      start_position;
  logic [3:0]       start_index;
  logic [3:0]       start_offset;
  logic [3:0]       slot_valid;
  logic [3:0][31:0] slot_instruction;
  logic [3:0]       slot_mark;
  logic [17:0]      next_position;
  logic [3:0]       next_index;
  logic             straddle_wait;
  logic             window_end;
  logic             walk_enable;
  logic             clear;

  // Slice stage
  logic             slice_enable;
  logic [3:0]       slice_valid;
  logic [3:0][31:0] slice_instruction;
  logic [3:0]       slice_mark;
  logic [3:0]       slice_index;
  logic [3:0]       slice_offset;
  logic             slice_last;

  // Decode stage
  logic             decode_enable;
  logic [3:0][31:0] expanded;
  logic [3:0]       expanded_compressed;
  logic [3:0]       expanded_illegal;
  logic [3:0]       decoded_illegal;
  logic [3:0][5:0]  decoded_class;
  logic [3:0][5:0]  decoded_format;
  logic [3:0]       decode_valid;
  logic [3:0][31:2] decode_instruction;
  logic [3:0]       decode_compressed;
  logic [3:0]       decode_illegal;
  logic [3:0][5:0]  decode_class;
  logic [3:0][5:0]  decode_format;
  logic [3:0]       decode_mark;
  logic [3:0]       decode_index;
  logic [3:0]       decode_offset;
  logic             decode_last;

  // Output stage
  logic             output_enable;
  logic [3:0][63:0] encoded_op;
  logic [3:0][4:0]  op_end;
  logic             pipeline_empty;

  // ---------------------------------------------------------------------------
  // Stage enables
  // ---------------------------------------------------------------------------
  assign output_enable = ~group_valid[0] | group_ready;
  assign decode_enable = ~decode_valid[0] | output_enable;
  assign slice_enable  = ~slice_valid[0] | decode_enable;
  assign walk_enable   = window_valid & slice_enable;
  assign clear         = reset | flush;

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------
  // One-hot position to halfword offset
  function automatic logic [3:0] offset_of(input logic [15:0] onehot);
    offset_of = 4'd0;
    for (int h = 0; h < 16; h++) begin
      offset_of = offset_of | ({4{onehot[h]}} & 4'(h));
    end
  endfunction

  // A new window starts at its entry offset with instruction 0
  assign entry_position = 16'd1 << window_entry;
  assign start_position = active ? position : entry_position;
  assign start_index    = active ? index : 4'd0;
  assign start_offset   = active ? offset_of(position) : window_entry;

  instruction_slicer slicer (
    .window_valid     (window_valid),
    .window_data      (window_data),
    .window_bad       (window_bad),
    .next_valid       (next_valid),
    .next_halfword    (next_halfword),
    .next_bad         (next_bad),
    .start_position   (start_position),
    .slot_valid       (slot_valid),
    .slot_instruction (slot_instruction),
    .slot_mark        (slot_mark),
    .next_position    (next_position),
    .straddle_wait    (straddle_wait)
  );

  assign next_index = start_index + {3'd0, slot_valid[0]} + {3'd0, slot_valid[1]} +
                      {3'd0, slot_valid[2]} + {3'd0, slot_valid[3]};

  assign window_end      = next_position[16] | next_position[17];
  assign window_done     = walk_enable & window_end & ~clear;
  assign window_straddle = next_position[17];

  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
    end else if (walk_enable) begin
      active <= ~window_end;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_enable) begin
      position <= next_position[15:0];
      index    <= next_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Slice stage registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      slice_valid <= 4'd0;
    end else if (slice_enable) begin
      slice_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_enable) begin
      slice_instruction <= slot_instruction;
      slice_mark        <= slot_mark;
      slice_index       <= start_index;
      slice_offset      <= start_offset;
      slice_last        <= window_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Expansion and decode
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : decode_slot
    rvc_expander expander (
      .instruction (slice_instruction[s]),
      .expanded    (expanded[s]),
      .compressed  (expanded_compressed[s]),
      .illegal     (expanded_illegal[s])
    );

    instruction_decoder classifier (
      .instruction (expanded[s]),
      .illegal     (decoded_illegal[s]),
      .writes_int  (decoded_class[s][5]),
      .writes_fp   (decoded_class[s][4]),
      .control     (decoded_class[s][3]),
      .memory      (decoded_class[s][2]),
      .system      (decoded_class[s][1]),
      .fp          (decoded_class[s][0]),
      .format      (decoded_format[s])
    );

    always_ff @(posedge clk) begin
      if (decode_enable & slice_valid[s]) begin
        decode_instruction[s] <= expanded[s][31:2];
        decode_compressed[s]  <= expanded_compressed[s];
        decode_illegal[s]     <= expanded_illegal[s] | decoded_illegal[s];
        decode_class[s]       <= decoded_class[s];
        decode_format[s]      <= decoded_format[s];
        decode_mark[s]        <= slice_mark[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      decode_valid <= 4'd0;
    end else if (decode_enable) begin
      decode_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_enable & slice_valid[0]) begin
      decode_index  <= slice_index;
      decode_offset <= slice_offset;
      decode_last   <= slice_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Op assembly, parity and end offsets
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : encode_slot
    op_encoder encoder (
      .x           (decode_instruction[s]),
      .compressed  (decode_compressed[s]),
      .illegal     (decode_illegal[s]),
      .op_class    (decode_class[s]),
      .format      (decode_format[s]),
      .op          (encoded_op[s])
    );
  end

  assign op_end[0] = {1'b0, decode_offset} + (decode_compressed[0] ? 5'd1 : 5'd2);

  for (genvar s = 1; s < 4; s++) begin : end_offset
    assign op_end[s] = op_end[s-1] + (decode_compressed[s] ? 5'd1 : 5'd2);
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      group_valid <= 4'd0;
    end else if (output_enable) begin
      group_valid <= decode_valid;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : output_slot
    always_ff @(posedge clk) begin
      if (output_enable & decode_valid[s]) begin
        group_op[s]    <= encoded_op[s];
        group_mark[s]  <= decode_mark[s];
        group_index[s] <= decode_index + 4'(s);
        group_end[s]   <= op_end[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_enable & decode_valid[0]) begin
      group_last <= decode_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign pipeline_empty = ~slice_valid[0] & ~decode_valid[0] & ~group_valid[0];
  assign busy           = window_valid | ~pipeline_empty;
  assign waiting_next   = window_valid & straddle_wait & pipeline_empty;

endmodule
