// ---------------------------------------------------------------------------
// op_cache_pkg.sv  Tag word layout and common widths
// ---------------------------------------------------------------------------
package op_cache_pkg;

  // Tag word fields, with even parity in bit 63
  localparam int TAG_PC     = 0;
  localparam int TAG_VALID  = 37;
  localparam int TAG_ENTRY  = 38;
  localparam int TAG_END    = 42;
  localparam int TAG_COUNT  = 47;
  localparam int TAG_MODE   = 51;

  // Window number carried from acceptance to delivery
  localparam int ID_WIDTH   = 4;

  // Lines held between the op store and the aligner
  localparam int LINES      = 4;

  // Tag word without its parity bit
  function automatic logic [62:0] tag_word(
    input logic [36:0] pc_tag,
    input logic [3:0]  entry,
    input logic [4:0]  end_offset,
    input logic [3:0]  count,
    input logic        mode
  );
    logic [62:0] word;
    word                 = '0;
    word[TAG_PC +: 37]   = pc_tag;
    word[TAG_VALID]      = 1'b1;
    word[TAG_ENTRY +: 4] = entry;
    word[TAG_END +: 5]   = end_offset;
    word[TAG_COUNT +: 4] = count;
    word[TAG_MODE]       = mode;
    return word;
  endfunction

endpackage
