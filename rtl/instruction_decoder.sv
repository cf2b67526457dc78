// ---------------------------------------------------------------------------
// instruction_decoder.sv  RV64GC legality, op class and immediate format
// ---------------------------------------------------------------------------
module instruction_decoder (
  input  logic [31:0] instruction,
  output logic        illegal,
  output logic        writes_int,
  output logic        writes_fp,
  output logic        control,
  output logic        memory,
  output logic        system,
  output logic        fp,
  output logic [5:0]  format
);

  // ---------------------------------------------------------------------------
  // Major opcodes, instruction[6:2]
  // ---------------------------------------------------------------------------
  localparam logic [4:0] LOAD      = 5'b00000;
  localparam logic [4:0] LOAD_FP   = 5'b00001;
  localparam logic [4:0] MISC_MEM  = 5'b00011;
  localparam logic [4:0] OP_IMM    = 5'b00100;
  localparam logic [4:0] AUIPC     = 5'b00101;
  localparam logic [4:0] OP_IMM_32 = 5'b00110;
  localparam logic [4:0] STORE     = 5'b01000;
  localparam logic [4:0] STORE_FP  = 5'b01001;
  localparam logic [4:0] AMO       = 5'b01011;
  localparam logic [4:0] OP        = 5'b01100;
  localparam logic [4:0] LUI       = 5'b01101;
  localparam logic [4:0] OP_32     = 5'b01110;
  localparam logic [4:0] MADD      = 5'b10000;
  localparam logic [4:0] MSUB      = 5'b10001;
  localparam logic [4:0] NMSUB     = 5'b10010;
  localparam logic [4:0] NMADD     = 5'b10011;
  localparam logic [4:0] OP_FP     = 5'b10100;
  localparam logic [4:0] BRANCH    = 5'b11000;
  localparam logic [4:0] JALR      = 5'b11001;
  localparam logic [4:0] JAL       = 5'b11011;
  localparam logic [4:0] SYSTEM    = 5'b11100;

  // Immediate formats, one-hot
  localparam int FORMAT_I = 0;
  localparam int FORMAT_S = 1;
  localparam int FORMAT_B = 2;
  localparam int FORMAT_U = 3;
  localparam int FORMAT_J = 4;
  localparam int FORMAT_R = 5;

  logic [4:0] opcode;
  logic [2:0] funct3;
  logic [4:0] funct5;
  logic       rd_nonzero;
  logic       fp_to_int;
  logic       is_load;
  logic       is_load_fp;
  logic       is_misc_mem;
  logic       is_op_imm;
  logic       is_auipc;
  logic       is_op_imm_32;
  logic       is_store;
  logic       is_store_fp;
  logic       is_amo;
  logic       is_op;
  logic       is_lui;
  logic       is_op_32;
  logic       is_fused;
  logic       is_op_fp;
  logic       is_branch;
  logic       is_jalr;
  logic       is_jal;
  logic       is_system;

  // ---------------------------------------------------------------------------
  // Legality
  // ---------------------------------------------------------------------------
  // Rounding mode is not checked, so funct3 matters only where it selects the operation
  function automatic logic legal(input logic [31:0] x);
    logic [2:0]  f3;
    logic [6:0]  f7;
    logic [4:0]  f5;
    logic [4:0]  rs2;
    logic [11:0] imm12;

    f3    = x[14:12];
    f7    = x[31:25];
    f5    = x[31:27];
    rs2   = x[24:20];
    imm12 = x[31:20];

    case (x[6:2])
      LOAD:      legal = (f3 != 3'b111);
      LOAD_FP:   legal = (f3 == 3'b010) || (f3 == 3'b011);
      MISC_MEM:  legal = (f3 == 3'b000) || (f3 == 3'b001);
      AUIPC:     legal = 1'b1;
      LUI:       legal = 1'b1;
      JAL:       legal = 1'b1;
      JALR:      legal = (f3 == 3'b000);
      BRANCH:    legal = (f3[2:1] != 2'b01);
      STORE:     legal = !f3[2];
      STORE_FP:  legal = (f3 == 3'b010) || (f3 == 3'b011);

      OP_IMM: begin
        case (f3)
          3'b001:  legal = (f7[6:1] == 6'b000000);
          3'b101:  legal = (f7[6:1] == 6'b000000) || (f7[6:1] == 6'b010000);
          default: legal = 1'b1;
        endcase
      end

      OP_IMM_32: begin
        case (f3)
          3'b000:  legal = 1'b1;
          3'b001:  legal = (f7 == 7'b0000000);
          3'b101:  legal = (f7 == 7'b0000000) || (f7 == 7'b0100000);
          default: legal = 1'b0;
        endcase
      end

      OP: begin
        case (f7)
          7'b0000000: legal = 1'b1;
          7'b0000001: legal = 1'b1;
          7'b0100000: legal = (f3 == 3'b000) || (f3 == 3'b101);
          default:    legal = 1'b0;
        endcase
      end

      OP_32: begin
        case (f7)
          7'b0000000: legal = (f3 == 3'b000) || (f3 == 3'b001) || (f3 == 3'b101);
          7'b0100000: legal = (f3 == 3'b000) || (f3 == 3'b101);
          7'b0000001: legal = (f3 == 3'b000) || f3[2];
          default:    legal = 1'b0;
        endcase
      end

      AMO: begin
        case (f5)
          5'b00010: legal = (rs2 == 5'd0);
          5'b00000: legal = 1'b1;
          5'b00001: legal = 1'b1;
          5'b00011: legal = 1'b1;
          5'b00100: legal = 1'b1;
          5'b01000: legal = 1'b1;
          5'b01100: legal = 1'b1;
          5'b10000: legal = 1'b1;
          5'b10100: legal = 1'b1;
          5'b11000: legal = 1'b1;
          5'b11100: legal = 1'b1;
          default:  legal = 1'b0;
        endcase
        legal = legal && ((f3 == 3'b010) || (f3 == 3'b011));
      end

      MADD, MSUB, NMSUB, NMADD: legal = !f7[1];

      OP_FP: begin
        case (f5)
          5'b00000: legal = 1'b1;
          5'b00001: legal = 1'b1;
          5'b00010: legal = 1'b1;
          5'b00011: legal = 1'b1;
          5'b01011: legal = (rs2 == 5'd0);
          5'b00100: legal = (f3 == 3'b000) || (f3 == 3'b001) || (f3 == 3'b010);
          5'b00101: legal = (f3 == 3'b000) || (f3 == 3'b001);
          5'b01000: legal = (rs2 == {4'd0, ~f7[0]});
          5'b10100: legal = (f3 == 3'b000) || (f3 == 3'b001) || (f3 == 3'b010);
          5'b11000: legal = (rs2[4:2] == 3'b000);
          5'b11010: legal = (rs2[4:2] == 3'b000);
          5'b11100: legal = (rs2 == 5'd0) && ((f3 == 3'b000) || (f3 == 3'b001));
          5'b11110: legal = (rs2 == 5'd0) && (f3 == 3'b000);
          default:  legal = 1'b0;
        endcase
        legal = legal && !f7[1];
      end

      // ECALL, EBREAK, SRET, MRET, WFI, SFENCE.VMA and the CSR instructions
      SYSTEM: begin
        case (f3)
          3'b000: begin
            legal = (imm12 == 12'h000) || (imm12 == 12'h001) || (imm12 == 12'h102) ||
                    (imm12 == 12'h302) || (imm12 == 12'h105) || (f7 == 7'b0001001);
          end
          3'b100:  legal = 1'b0;
          default: legal = 1'b1;
        endcase
      end

      default: legal = 1'b0;
    endcase
  endfunction

  assign illegal = !legal(instruction);

  // ---------------------------------------------------------------------------
  // Opcode decode
  // ---------------------------------------------------------------------------
  assign opcode     = instruction[6:2];
  assign funct3     = instruction[14:12];
  assign funct5     = instruction[31:27];
  assign rd_nonzero = (instruction[11:7] != 5'd0);

  assign is_load      = (opcode == LOAD);
  assign is_load_fp   = (opcode == LOAD_FP);
  assign is_misc_mem  = (opcode == MISC_MEM);
  assign is_op_imm    = (opcode == OP_IMM);
  assign is_auipc     = (opcode == AUIPC);
  assign is_op_imm_32 = (opcode == OP_IMM_32);
  assign is_store     = (opcode == STORE);
  assign is_store_fp  = (opcode == STORE_FP);
  assign is_amo       = (opcode == AMO);
  assign is_op        = (opcode == OP);
  assign is_lui       = (opcode == LUI);
  assign is_op_32     = (opcode == OP_32);
  assign is_fused     = (opcode[4:2] == 3'b100);
  assign is_op_fp     = (opcode == OP_FP);
  assign is_branch    = (opcode == BRANCH);
  assign is_jalr      = (opcode == JALR);
  assign is_jal       = (opcode == JAL);
  assign is_system    = (opcode == SYSTEM);

  // FEQ, FLT, FLE, FCVT to integer, FMV.X, FCLASS
  assign fp_to_int = (funct5 == 5'b10100) || (funct5 == 5'b11000) || (funct5 == 5'b11100);

  // ---------------------------------------------------------------------------
  // Op class and immediate format
  // ---------------------------------------------------------------------------
  assign writes_int = rd_nonzero & (is_lui | is_auipc | is_jal | is_jalr | is_load | is_op_imm | is_op_imm_32 |
                                    is_op | is_op_32 | is_amo | (is_system & (funct3 != 3'b000)) |
                                    (is_op_fp & fp_to_int));
  assign writes_fp  = is_load_fp | is_fused | (is_op_fp & ~fp_to_int);
  assign control    = is_jal | is_jalr | is_branch;
  assign memory     = is_load | is_store | is_load_fp | is_store_fp | is_amo;
  assign system     = is_system | is_misc_mem;
  assign fp         = is_load_fp | is_store_fp | is_op_fp | is_fused;

  assign format[FORMAT_I] = is_op_imm | is_op_imm_32 | is_load | is_load_fp | is_jalr | is_system | is_misc_mem;
  assign format[FORMAT_S] = is_store | is_store_fp;
  assign format[FORMAT_B] = is_branch;
  assign format[FORMAT_U] = is_lui | is_auipc;
  assign format[FORMAT_J] = is_jal;
  assign format[FORMAT_R] = is_op | is_op_32 | is_op_fp | is_amo | is_fused;

endmodule
