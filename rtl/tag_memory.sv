// ---------------------------------------------------------------------------
// tag_memory.sv  Tag macro wrapper with BIST multiplexer
// ---------------------------------------------------------------------------
module tag_memory (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_active,
  input  logic        bist_read_enable,
  input  logic        bist_write_enable,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;

  // BIST multiplexer
  assign macro_read_enable   = bist_active ? bist_read_enable  : read_enable;
  assign macro_read_address  = bist_active ? bist_address      : read_address;
  assign macro_write_enable  = bist_active ? bist_write_enable : write_enable;
  assign macro_write_address = bist_active ? bist_address      : write_address;
  assign macro_write_data    = bist_active ? {64{bist_data}}   : write_data;

  fakeregfile_64x64 regfile (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // Solid background compare
  assign bist_mismatch = bist_compare && (read_data != {64{bist_expect}});

endmodule
