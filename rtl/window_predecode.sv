// ---------------------------------------------------------------------------
// window_predecode.sv  Instruction starts of a window from its entry
// ---------------------------------------------------------------------------
module window_predecode (
  input  logic [15:0] long_instruction,
  input  logic [3:0]  entry,
  output logic [15:0] start,
  output logic        straddle
);

  // Halfword h+1 is the upper half of an instruction exactly when h starts a 32-bit one. Each
  // halfword maps "h is an upper half" to "h+1 is an upper half"; the maps are composed as a
  // parallel prefix, four mux levels deep instead of a sixteen-step chain.
  logic [15:0]      from_entry;
  logic [4:0][15:0] when_clear;
  logic [4:0][15:0] when_set;
  logic [16:0]      upper_half;

  for (genvar h = 0; h < 16; h++) begin : halfword
    assign from_entry[h]    = 4'(h) >= entry;
    assign when_clear[0][h] = from_entry[h] & long_instruction[h];
    assign when_set[0][h]   = 1'b0;
    assign upper_half[h+1]  = when_clear[4][h];
  end

  assign upper_half[0] = 1'b0;

  for (genvar level = 0; level < 4; level++) begin : prefix
    for (genvar h = 0; h < 16; h++) begin : halfword
      if (h >= (1 << level)) begin : compose
        assign when_clear[level+1][h] = when_clear[level][h - (1 << level)] ? when_set[level][h]
                                                                            : when_clear[level][h];
        assign when_set[level+1][h]   = when_set[level][h - (1 << level)]   ? when_set[level][h]
                                                                            : when_clear[level][h];
      end else begin : pass
        assign when_clear[level+1][h] = when_clear[level][h];
        assign when_set[level+1][h]   = when_set[level][h];
      end
    end
  end

  assign start    = from_entry & ~upper_half[15:0];
  assign straddle = upper_half[16];

endmodule
