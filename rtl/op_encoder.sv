// ---------------------------------------------------------------------------
// op_encoder.sv  Decoded op assembly and parity
// ---------------------------------------------------------------------------
module op_encoder (
  input  logic [31:2] x,
  input  logic        compressed,
  input  logic        illegal,
  input  logic [5:0]  op_class,
  input  logic [5:0]  format,
  output logic [63:0] op
);

  localparam int FORMAT_I = 0;
  localparam int FORMAT_S = 1;
  localparam int FORMAT_B = 2;
  localparam int FORMAT_U = 3;
  localparam int FORMAT_J = 4;
  localparam int FORMAT_R = 5;

  logic [31:0] immediate;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;
  logic [31:0] immediate_r;
  logic [60:0] body;

  // Immediate by format
  assign immediate_i = {{20{x[31]}}, x[31:20]};
  assign immediate_s = {{20{x[31]}}, x[31:25], x[11:7]};
  assign immediate_b = {{19{x[31]}}, x[31], x[7], x[30:25], x[11:8], 1'b0};
  assign immediate_u = {x[31:12], 12'd0};
  assign immediate_j = {{11{x[31]}}, x[31], x[19:12], x[20], x[30:21], 1'b0};
  assign immediate_r = {25'd0, x[31:25]};

  assign immediate = ({32{format[FORMAT_I]}} & immediate_i) |
                     ({32{format[FORMAT_S]}} & immediate_s) |
                     ({32{format[FORMAT_B]}} & immediate_b) |
                     ({32{format[FORMAT_U]}} & immediate_u) |
                     ({32{format[FORMAT_J]}} & immediate_j) |
                     ({32{format[FORMAT_R]}} & immediate_r);

  // Fields, cleared for an illegal encoding
  assign body = illegal ? 61'd0 : {op_class, x[6:2], x[14:12], x[24:20], x[19:15], x[11:7], immediate};

  assign op[62]   = compressed;
  assign op[61]   = illegal;
  assign op[60:0] = body;
  assign op[63]   = ^op[62:0];

endmodule
