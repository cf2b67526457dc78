// ---------------------------------------------------------------------------
// instruction_slicer.sv  Four instruction starts and raw slices per cycle
// ---------------------------------------------------------------------------
module instruction_slicer (
  input  logic             window_valid,
  input  logic [255:0]     window_data,
  input  logic [7:0]       window_bad,
  input  logic             next_valid,
  input  logic [15:0]      next_halfword,
  input  logic             next_bad,
  input  logic [15:0]      start_position,
  output logic [3:0]       slot_valid,
  output logic [3:0][31:0] slot_instruction,
  output logic [3:0]       slot_mark,
  output logic [17:0]      next_position,
  output logic             straddle_wait
);

  logic [271:0]      extended_data;
  logic [16:0]       halfword_bad;
  logic [15:0]       long_instruction;
  logic [15:0]       chunk_mark;
  logic [15:0][17:0] reach_one;
  logic [15:0][17:0] reach_two;
  logic [15:0][17:0] reach_three;
  logic [15:0][17:0] reach_four;
  logic [4:0][17:0]  start;
  logic [3:0]        slot_wait;
  logic [3:0]        slot_last;

  // Position after the instructions of a reach table, from a one-hot position
  function automatic logic [17:0] advance(input logic [15:0] position, input logic [287:0] reach);
    advance = 18'd0;
    for (int h = 0; h < 16; h++) begin
      advance = advance | ({18{position[h]}} & reach[18*h +: 18]);
    end
  endfunction

  // Reach table of the first table's instructions followed by the second's
  function automatic logic [287:0] compose(input logic [287:0] first, input logic [287:0] second);
    for (int h = 0; h < 16; h++) begin
      compose[18*h +: 18] = advance(first[18*h +: 16], second);
    end
  endfunction

  // Instruction bits at a one-hot position, upper half from the next halfword
  function automatic logic [31:0] slice(input logic [15:0] position, input logic [271:0] data);
    slice = 32'd0;
    for (int h = 0; h < 16; h++) begin
      slice = slice | ({32{position[h]}} & data[16*h +: 32]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Halfwords and lengths
  // ---------------------------------------------------------------------------
  assign extended_data    = {next_halfword, window_data};
  assign halfword_bad[16] = next_bad;

  for (genvar h = 0; h < 16; h++) begin : halfword
    assign halfword_bad[h]     = window_bad[h/2];
    assign long_instruction[h] = (window_data[16*h +: 2] == 2'b11);
  end

  // Chunks overlapped by an instruction that starts at halfword h
  for (genvar h = 0; h < 16; h++) begin : overlap
    assign chunk_mark[h] = halfword_bad[h] | (long_instruction[h] & halfword_bad[h+1]);
  end

  // ---------------------------------------------------------------------------
  // Instruction starts
  // ---------------------------------------------------------------------------
  // Reach tables give, for every halfword, the one-hot position after one to four
  // instructions; positions 16 and 17 end the window, 17 after a straddling
  // instruction. They depend on the window alone, so the walker loop from the
  // start position to the next one is a single multiplexer level per slot.
  for (genvar h = 0; h < 16; h++) begin : step
    assign reach_one[h] = ({17'd0, ~long_instruction[h]} << (h + 1)) | ({17'd0, long_instruction[h]} << (h + 2));
  end

  assign reach_two   = compose(reach_one, reach_one);
  assign reach_three = compose(reach_one, reach_two);
  assign reach_four  = compose(reach_two, reach_two);

  assign start[0] = {2'b00, start_position};
  assign start[1] = advance(start_position, reach_one);
  assign start[2] = advance(start_position, reach_two);
  assign start[3] = advance(start_position, reach_three);
  assign start[4] = advance(start_position, reach_four);

  // ---------------------------------------------------------------------------
  // Slot validity
  // ---------------------------------------------------------------------------
  // Groups are full until the window ends, so each starts at an instruction index
  // that is a multiple of four and never spans lines A (0..7) and B (8..15). The
  // one exception, a straddling last instruction that waits, issues alone.
  for (genvar k = 0; k < 4; k++) begin : wait_next
    assign slot_wait[k] = start[k][15] & long_instruction[15] & ~next_valid;
  end

  assign slot_valid[0] = window_valid & ~slot_wait[0];

  for (genvar k = 1; k < 4; k++) begin : validity
    assign slot_valid[k] = slot_valid[k-1] & ~start[k][16] & ~start[k][17] & ~slot_wait[k];
  end

  assign straddle_wait = slot_wait[0];

  // ---------------------------------------------------------------------------
  // Next position
  // ---------------------------------------------------------------------------
  assign slot_last = slot_valid & ~{1'b0, slot_valid[3:1]};

  assign next_position = ({18{~slot_valid[0]}} & start[0]) |
                         ({18{slot_last[0]}}   & start[1]) |
                         ({18{slot_last[1]}}   & start[2]) |
                         ({18{slot_last[2]}}   & start[3]) |
                         ({18{slot_last[3]}}   & start[4]);

  // ---------------------------------------------------------------------------
  // Raw instructions and marks
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : slot
    assign slot_instruction[k] = slice(start[k][15:0], extended_data);
    assign slot_mark[k]        = |(start[k][15:0] & chunk_mark);
  end

endmodule
