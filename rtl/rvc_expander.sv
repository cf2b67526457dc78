// ---------------------------------------------------------------------------
// rvc_expander.sv  RV64C to 32-bit instruction expansion
// ---------------------------------------------------------------------------
module rvc_expander (
  input  logic [31:0] instruction,
  output logic [31:0] expanded,
  output logic        compressed,
  output logic        illegal
);

  // ---------------------------------------------------------------------------
  // Major opcodes of the expansions
  // ---------------------------------------------------------------------------
  localparam logic [6:0] LOAD      = 7'b0000011;
  localparam logic [6:0] LOAD_FP   = 7'b0000111;
  localparam logic [6:0] OP_IMM    = 7'b0010011;
  localparam logic [6:0] OP_IMM_32 = 7'b0011011;
  localparam logic [6:0] STORE     = 7'b0100011;
  localparam logic [6:0] STORE_FP  = 7'b0100111;
  localparam logic [6:0] OP        = 7'b0110011;
  localparam logic [6:0] LUI       = 7'b0110111;
  localparam logic [6:0] OP_32     = 7'b0111011;
  localparam logic [6:0] BRANCH    = 7'b1100011;
  localparam logic [6:0] JALR      = 7'b1100111;
  localparam logic [6:0] JAL       = 7'b1101111;
  localparam logic [6:0] SYSTEM    = 7'b1110011;

  localparam logic [4:0] ZERO      = 5'd0;
  localparam logic [4:0] RA        = 5'd1;
  localparam logic [4:0] SP        = 5'd2;

  // ---------------------------------------------------------------------------
  // Expansion by quadrant and funct3
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] expand(input logic [15:0] c);
    logic [4:0] rd;
    logic [4:0] rs2;
    logic [4:0] rd_prime;
    logic [4:0] rs1_prime;
    logic [4:0] rs2_prime;
    logic [6:0] sign7;
    logic [2:0] alu_funct3;

    rd         = c[11:7];
    rs2        = c[6:2];
    rd_prime   = {2'b01, c[4:2]};
    rs1_prime  = {2'b01, c[9:7]};
    rs2_prime  = {2'b01, c[4:2]};
    sign7      = {7{c[12]}};
    alu_funct3 = {c[6] | c[5], c[6], c[6] & c[5]};

    case ({c[15:13], c[1:0]})

      // Quadrant 0
      5'b000_00: expand = {2'b00, c[10:7], c[12:11], c[5], c[6], 2'b00, SP, 3'b000, rd_prime, OP_IMM};
      5'b001_00: expand = {4'd0, c[6:5], c[12:10], 3'b000, rs1_prime, 3'b011, rd_prime, LOAD_FP};
      5'b010_00: expand = {5'd0, c[5], c[12:10], c[6], 2'b00, rs1_prime, 3'b010, rd_prime, LOAD};
      5'b011_00: expand = {4'd0, c[6:5], c[12:10], 3'b000, rs1_prime, 3'b011, rd_prime, LOAD};
      5'b101_00: expand = {4'd0, c[6:5], c[12], rs2_prime, rs1_prime, 3'b011, c[11:10], 3'b000, STORE_FP};
      5'b110_00: expand = {5'd0, c[5], c[12], rs2_prime, rs1_prime, 3'b010, c[11:10], c[6], 2'b00, STORE};
      5'b111_00: expand = {4'd0, c[6:5], c[12], rs2_prime, rs1_prime, 3'b011, c[11:10], 3'b000, STORE};

      // Quadrant 1
      5'b000_01: expand = {sign7, c[6:2], rd, 3'b000, rd, OP_IMM};
      5'b001_01: expand = {sign7, c[6:2], rd, 3'b000, rd, OP_IMM_32};
      5'b010_01: expand = {sign7, c[6:2], ZERO, 3'b000, rd, OP_IMM};
      5'b011_01: begin
        if (rd == SP) begin
          expand = {{3{c[12]}}, c[4:3], c[5], c[2], c[6], 4'd0, SP, 3'b000, SP, OP_IMM};
        end else begin
          expand = {{15{c[12]}}, c[6:2], rd, LUI};
        end
      end
      5'b100_01: begin
        case (c[11:10])
          2'b00:   expand = {6'b000000, c[12], c[6:2], rs1_prime, 3'b101, rs1_prime, OP_IMM};
          2'b01:   expand = {6'b010000, c[12], c[6:2], rs1_prime, 3'b101, rs1_prime, OP_IMM};
          2'b10:   expand = {sign7, c[6:2], rs1_prime, 3'b111, rs1_prime, OP_IMM};
          default: begin
            if (c[12]) begin
              expand = {1'b0, ~c[5], 5'd0, rs2_prime, rs1_prime, 3'b000, rs1_prime, OP_32};
            end else begin
              expand = {1'b0, (c[6:5] == 2'b00), 5'd0, rs2_prime, rs1_prime, alu_funct3, rs1_prime, OP};
            end
          end
        endcase
      end
      5'b101_01: expand = {c[12], c[8], c[10:9], c[6], c[7], c[2], c[11], c[5:3], {9{c[12]}}, ZERO, JAL};
      5'b110_01: expand = {{4{c[12]}}, c[6:5], c[2], ZERO, rs1_prime, 3'b000, c[11:10], c[4:3], c[12], BRANCH};
      5'b111_01: expand = {{4{c[12]}}, c[6:5], c[2], ZERO, rs1_prime, 3'b001, c[11:10], c[4:3], c[12], BRANCH};

      // Quadrant 2
      5'b000_10: expand = {6'b000000, c[12], c[6:2], rd, 3'b001, rd, OP_IMM};
      5'b001_10: expand = {3'd0, c[4:2], c[12], c[6:5], 3'b000, SP, 3'b011, rd, LOAD_FP};
      5'b010_10: expand = {4'd0, c[3:2], c[12], c[6:4], 2'b00, SP, 3'b010, rd, LOAD};
      5'b011_10: expand = {3'd0, c[4:2], c[12], c[6:5], 3'b000, SP, 3'b011, rd, LOAD};
      5'b100_10: begin
        if (rs2 != ZERO) begin
          expand = {7'd0, rs2, (c[12] ? rd : ZERO), 3'b000, rd, OP};
        end else if (!c[12]) begin
          expand = {12'd0, rd, 3'b000, ZERO, JALR};
        end else if (rd == ZERO) begin
          expand = {12'd1, ZERO, 3'b000, ZERO, SYSTEM};
        end else begin
          expand = {12'd0, rd, 3'b000, RA, JALR};
        end
      end
      5'b101_10: expand = {3'd0, c[9:7], c[12], rs2, SP, 3'b011, c[11:10], 3'b000, STORE_FP};
      5'b110_10: expand = {4'd0, c[8:7], c[12], rs2, SP, 3'b010, c[11:9], 2'b00, STORE};
      5'b111_10: expand = {3'd0, c[9:7], c[12], rs2, SP, 3'b011, c[11:10], 3'b000, STORE};

      default:   expand = 32'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Reserved encodings
  // ---------------------------------------------------------------------------
  // HINTs are not listed here; they expand like the instructions they alias
  function automatic logic reserved(input logic [15:0] c);
    logic rd_zero;
    logic rs2_zero;

    rd_zero  = (c[11:7] == 5'd0);
    rs2_zero = (c[6:2] == 5'd0);

    case ({c[15:13], c[1:0]})
      5'b000_00: reserved = (c[12:5] == 8'd0);
      5'b100_00: reserved = 1'b1;
      5'b001_01: reserved = rd_zero;
      5'b011_01: reserved = !c[12] && rs2_zero;
      5'b100_01: reserved = (c[12:10] == 3'b111) && c[6];
      5'b010_10: reserved = rd_zero;
      5'b011_10: reserved = rd_zero;
      5'b100_10: reserved = !c[12] && rs2_zero && rd_zero;
      default:   reserved = 1'b0;
    endcase
  endfunction

  assign compressed = (instruction[1:0] != 2'b11);
  assign expanded   = compressed ? expand(instruction[15:0]) : instruction;
  assign illegal    = compressed & reserved(instruction[15:0]);

endmodule
