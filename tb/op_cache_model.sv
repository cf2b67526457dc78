// ---------------------------------------------------------------------------
// op_cache_model.sv  Reference decoder and op stream predictor
// ---------------------------------------------------------------------------

package op_cache_model;

  // -------------------------------------------------------------------------
  // Major opcodes, x[6:2]
  // -------------------------------------------------------------------------
  localparam logic [4:0] OPC_LOAD      = 5'b00000;
  localparam logic [4:0] OPC_LOAD_FP   = 5'b00001;
  localparam logic [4:0] OPC_MISC_MEM  = 5'b00011;
  localparam logic [4:0] OPC_OP_IMM    = 5'b00100;
  localparam logic [4:0] OPC_AUIPC     = 5'b00101;
  localparam logic [4:0] OPC_OP_IMM_32 = 5'b00110;
  localparam logic [4:0] OPC_STORE     = 5'b01000;
  localparam logic [4:0] OPC_STORE_FP  = 5'b01001;
  localparam logic [4:0] OPC_AMO       = 5'b01011;
  localparam logic [4:0] OPC_OP        = 5'b01100;
  localparam logic [4:0] OPC_LUI       = 5'b01101;
  localparam logic [4:0] OPC_OP_32     = 5'b01110;
  localparam logic [4:0] OPC_MADD      = 5'b10000;
  localparam logic [4:0] OPC_MSUB      = 5'b10001;
  localparam logic [4:0] OPC_NMSUB     = 5'b10010;
  localparam logic [4:0] OPC_NMADD     = 5'b10011;
  localparam logic [4:0] OPC_OP_FP     = 5'b10100;
  localparam logic [4:0] OPC_BRANCH    = 5'b11000;
  localparam logic [4:0] OPC_JALR      = 5'b11001;
  localparam logic [4:0] OPC_JAL       = 5'b11011;
  localparam logic [4:0] OPC_SYSTEM    = 5'b11100;

  localparam int MARK_NONE = 0;
  localparam int MARK_MAY  = 1;
  localparam int MARK_MUST = 2;

  localparam int SOURCE_NONE     = 0;
  localparam int SOURCE_CHUNK    = 1;
  localparam int SOURCE_FORCED   = 2;
  localparam int SOURCE_WILDCARD = 3;

  // -------------------------------------------------------------------------
  // Instruction encoders
  // -------------------------------------------------------------------------
  function automatic logic [31:0] encode_i(logic [11:0] imm, logic [4:0] rs1, logic [2:0] funct3,
                                           logic [4:0] rd, logic [4:0] opcode);
    return {imm, rs1, funct3, rd, opcode, 2'b11};
  endfunction

  function automatic logic [31:0] encode_s(logic [11:0] imm, logic [4:0] rs2, logic [4:0] rs1,
                                           logic [2:0] funct3, logic [4:0] opcode);
    return {imm[11:5], rs2, rs1, funct3, imm[4:0], opcode, 2'b11};
  endfunction

  function automatic logic [31:0] encode_b(logic [12:0] imm, logic [4:0] rs2, logic [4:0] rs1,
                                           logic [2:0] funct3);
    return {imm[12], imm[10:5], rs2, rs1, funct3, imm[4:1], imm[11], OPC_BRANCH, 2'b11};
  endfunction

  function automatic logic [31:0] encode_j(logic [20:0] imm, logic [4:0] rd);
    return {imm[20], imm[10:1], imm[11], imm[19:12], rd, OPC_JAL, 2'b11};
  endfunction

  function automatic logic [31:0] encode_r(logic [6:0] funct7, logic [4:0] rs2, logic [4:0] rs1,
                                           logic [2:0] funct3, logic [4:0] rd, logic [4:0] opcode);
    return {funct7, rs2, rs1, funct3, rd, opcode, 2'b11};
  endfunction

  // -------------------------------------------------------------------------
  // RVC expansion (RV64C with D), returns {legal, x}
  // -------------------------------------------------------------------------
  function automatic logic [32:0] expand_rvc(logic [15:0] c);
    logic [4:0]  rd;
    logic [4:0]  rs2;
    logic [4:0]  rd_prime;
    logic [4:0]  rs1_prime;
    logic [4:0]  rs2_prime;
    logic [11:0] imm6;
    logic [5:0]  shamt;
    logic [31:0] x;
    logic        legal;

    rd        = c[11:7];
    rs2       = c[6:2];
    rd_prime  = {2'b01, c[4:2]};
    rs1_prime = {2'b01, c[9:7]};
    rs2_prime = {2'b01, c[4:2]};
    imm6      = {{6{c[12]}}, c[12], c[6:2]};
    shamt     = {c[12], c[6:2]};
    legal     = 1'b1;
    x         = 32'h0;

    case ({c[1:0], c[15:13]})
      // quadrant 0
      5'b00_000: begin
        legal = ({c[10:7], c[12:11], c[5], c[6]} != 8'h0);
        x     = encode_i({2'b00, c[10:7], c[12:11], c[5], c[6], 2'b00}, 5'd2, 3'b000, rd_prime, OPC_OP_IMM);
      end
      5'b00_001: x = encode_i({4'b0, c[6:5], c[12:10], 3'b000}, rs1_prime, 3'b011, rd_prime, OPC_LOAD_FP);
      5'b00_010: x = encode_i({5'b0, c[5], c[12:10], c[6], 2'b00}, rs1_prime, 3'b010, rd_prime, OPC_LOAD);
      5'b00_011: x = encode_i({4'b0, c[6:5], c[12:10], 3'b000}, rs1_prime, 3'b011, rd_prime, OPC_LOAD);
      5'b00_100: legal = 1'b0;
      5'b00_101: x = encode_s({4'b0, c[6:5], c[12:10], 3'b000}, rs2_prime, rs1_prime, 3'b011, OPC_STORE_FP);
      5'b00_110: x = encode_s({5'b0, c[5], c[12:10], c[6], 2'b00}, rs2_prime, rs1_prime, 3'b010, OPC_STORE);
      5'b00_111: x = encode_s({4'b0, c[6:5], c[12:10], 3'b000}, rs2_prime, rs1_prime, 3'b011, OPC_STORE);

      // quadrant 1
      5'b01_000: x = encode_i(imm6, rd, 3'b000, rd, OPC_OP_IMM);
      5'b01_001: begin
        legal = (rd != 5'd0);
        x     = encode_i(imm6, rd, 3'b000, rd, OPC_OP_IMM_32);
      end
      5'b01_010: x = encode_i(imm6, 5'd0, 3'b000, rd, OPC_OP_IMM);
      5'b01_011: begin
        if (rd == 5'd2) begin
          legal = ({c[12], c[4:3], c[5], c[2], c[6]} != 6'h0);
          x     = encode_i({{2{c[12]}}, c[12], c[4:3], c[5], c[2], c[6], 4'b0000}, 5'd2, 3'b000, 5'd2, OPC_OP_IMM);
        end else begin
          legal = ({c[12], c[6:2]} != 6'h0);
          x     = {{14{c[12]}}, c[12], c[6:2], rd, OPC_LUI, 2'b11};
        end
      end
      5'b01_100: begin
        case (c[11:10])
          2'b00: x = encode_i({6'b000000, shamt}, rs1_prime, 3'b101, rs1_prime, OPC_OP_IMM);
          2'b01: x = encode_i({6'b010000, shamt}, rs1_prime, 3'b101, rs1_prime, OPC_OP_IMM);
          2'b10: x = encode_i(imm6, rs1_prime, 3'b111, rs1_prime, OPC_OP_IMM);
          default: begin
            case ({c[12], c[6:5]})
              3'b000: x = encode_r(7'b0100000, rs2_prime, rs1_prime, 3'b000, rs1_prime, OPC_OP);
              3'b001: x = encode_r(7'b0000000, rs2_prime, rs1_prime, 3'b100, rs1_prime, OPC_OP);
              3'b010: x = encode_r(7'b0000000, rs2_prime, rs1_prime, 3'b110, rs1_prime, OPC_OP);
              3'b011: x = encode_r(7'b0000000, rs2_prime, rs1_prime, 3'b111, rs1_prime, OPC_OP);
              3'b100: x = encode_r(7'b0100000, rs2_prime, rs1_prime, 3'b000, rs1_prime, OPC_OP_32);
              3'b101: x = encode_r(7'b0000000, rs2_prime, rs1_prime, 3'b000, rs1_prime, OPC_OP_32);
              default: legal = 1'b0;
            endcase
          end
        endcase
      end
      5'b01_101: x = encode_j({{10{c[12]}}, c[8], c[10:9], c[6], c[7], c[2], c[11], c[5:3], 1'b0}, 5'd0);
      5'b01_110: x = encode_b({{5{c[12]}}, c[6:5], c[2], c[11:10], c[4:3], 1'b0}, 5'd0, rs1_prime, 3'b000);
      5'b01_111: x = encode_b({{5{c[12]}}, c[6:5], c[2], c[11:10], c[4:3], 1'b0}, 5'd0, rs1_prime, 3'b001);

      // quadrant 2
      5'b10_000: x = encode_i({6'b000000, shamt}, rd, 3'b001, rd, OPC_OP_IMM);
      5'b10_001: x = encode_i({3'b0, c[4:2], c[12], c[6:5], 3'b000}, 5'd2, 3'b011, rd, OPC_LOAD_FP);
      5'b10_010: begin
        legal = (rd != 5'd0);
        x     = encode_i({4'b0, c[3:2], c[12], c[6:4], 2'b00}, 5'd2, 3'b010, rd, OPC_LOAD);
      end
      5'b10_011: begin
        legal = (rd != 5'd0);
        x     = encode_i({3'b0, c[4:2], c[12], c[6:5], 3'b000}, 5'd2, 3'b011, rd, OPC_LOAD);
      end
      5'b10_100: begin
        if (c[12] == 1'b0) begin
          if (rs2 == 5'd0) begin
            legal = (rd != 5'd0);
            x     = encode_i(12'h000, rd, 3'b000, 5'd0, OPC_JALR);
          end else begin
            x = encode_r(7'b0000000, rs2, 5'd0, 3'b000, rd, OPC_OP);
          end
        end else begin
          if (rs2 == 5'd0 && rd == 5'd0)
            x = 32'h0010_0073;
          else if (rs2 == 5'd0)
            x = encode_i(12'h000, rd, 3'b000, 5'd1, OPC_JALR);
          else
            x = encode_r(7'b0000000, rs2, rd, 3'b000, rd, OPC_OP);
        end
      end
      5'b10_101: x = encode_s({3'b0, c[9:7], c[12:10], 3'b000}, rs2, 5'd2, 3'b011, OPC_STORE_FP);
      5'b10_110: x = encode_s({4'b0, c[8:7], c[12:9], 2'b00}, rs2, 5'd2, 3'b010, OPC_STORE);
      5'b10_111: x = encode_s({3'b0, c[9:7], c[12:10], 3'b000}, rs2, 5'd2, 3'b011, OPC_STORE);
      default: legal = 1'b0;
    endcase

    if (!legal)
      x = 32'h0;
    return {legal, x};
  endfunction

  // -------------------------------------------------------------------------
  // OP-FP ops whose result goes to an integer register
  // -------------------------------------------------------------------------
  function automatic logic fp_to_int(logic [31:0] x);
    case (x[31:25])
      7'b1010000, 7'b1010001,
      7'b1100000, 7'b1100001,
      7'b1110000, 7'b1110001: return 1'b1;
      default:                return 1'b0;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Legality of a 32-bit encoding, RV64IMAFD + Zicsr + Zifencei
  // -------------------------------------------------------------------------
  function automatic logic legal32(logic [31:0] x);
    logic [2:0] funct3;
    logic [6:0] funct7;
    logic [4:0] funct5;
    logic [4:0] rs2;

    funct3 = x[14:12];
    funct7 = x[31:25];
    funct5 = x[31:27];
    rs2    = x[24:20];
    if (x[1:0] != 2'b11)
      return 1'b0;

    case (x[6:2])
      OPC_LOAD:      return funct3 != 3'b111;
      OPC_LOAD_FP:   return funct3 == 3'b010 || funct3 == 3'b011;
      OPC_MISC_MEM:  return funct3 == 3'b000 || funct3 == 3'b001;
      OPC_OP_IMM: begin
        if (funct3 == 3'b001)
          return x[31:26] == 6'b000000;
        if (funct3 == 3'b101)
          return x[31:26] == 6'b000000 || x[31:26] == 6'b010000;
        return 1'b1;
      end
      OPC_AUIPC:     return 1'b1;
      OPC_OP_IMM_32: begin
        if (funct3 == 3'b000)
          return 1'b1;
        if (funct3 == 3'b001)
          return funct7 == 7'b0000000;
        if (funct3 == 3'b101)
          return funct7 == 7'b0000000 || funct7 == 7'b0100000;
        return 1'b0;
      end
      OPC_STORE:     return funct3[2] == 1'b0;
      OPC_STORE_FP:  return funct3 == 3'b010 || funct3 == 3'b011;
      OPC_AMO: begin
        if (funct3 != 3'b010 && funct3 != 3'b011)
          return 1'b0;
        case (funct5)
          5'b00010:                   return rs2 == 5'd0;
          5'b00011, 5'b00001, 5'b00000,
          5'b00100, 5'b01100, 5'b01000,
          5'b10000, 5'b10100, 5'b11000,
          5'b11100:                   return 1'b1;
          default:                    return 1'b0;
        endcase
      end
      OPC_OP: begin
        if (funct7 == 7'b0000000 || funct7 == 7'b0000001)
          return 1'b1;
        if (funct7 == 7'b0100000)
          return funct3 == 3'b000 || funct3 == 3'b101;
        return 1'b0;
      end
      OPC_LUI:       return 1'b1;
      OPC_OP_32: begin
        if (funct7 == 7'b0000000)
          return funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b101;
        if (funct7 == 7'b0100000)
          return funct3 == 3'b000 || funct3 == 3'b101;
        if (funct7 == 7'b0000001)
          return funct3 == 3'b000 || funct3 == 3'b100 || funct3 == 3'b101 ||
                 funct3 == 3'b110 || funct3 == 3'b111;
        return 1'b0;
      end
      OPC_MADD, OPC_MSUB, OPC_NMSUB, OPC_NMADD:
        return x[26] == 1'b0;
      OPC_OP_FP: begin
        case (funct7)
          7'b0000000, 7'b0000001, 7'b0000100, 7'b0000101,
          7'b0001000, 7'b0001001, 7'b0001100, 7'b0001101: return 1'b1;
          7'b0101100, 7'b0101101: return rs2 == 5'd0;
          7'b0010000, 7'b0010001: return funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010;
          7'b0010100, 7'b0010101: return funct3 == 3'b000 || funct3 == 3'b001;
          7'b0100000:             return rs2 == 5'd1;
          7'b0100001:             return rs2 == 5'd0;
          7'b1010000, 7'b1010001: return funct3 == 3'b000 || funct3 == 3'b001 || funct3 == 3'b010;
          7'b1100000, 7'b1100001,
          7'b1101000, 7'b1101001: return rs2[4:2] == 3'b000;
          7'b1110000, 7'b1110001: return rs2 == 5'd0 && (funct3 == 3'b000 || funct3 == 3'b001);
          7'b1111000, 7'b1111001: return rs2 == 5'd0 && funct3 == 3'b000;
          default:                return 1'b0;
        endcase
      end
      OPC_BRANCH:    return funct3 != 3'b010 && funct3 != 3'b011;
      OPC_JALR:      return funct3 == 3'b000;
      OPC_JAL:       return 1'b1;
      OPC_SYSTEM: begin
        if (funct3 == 3'b100)
          return 1'b0;
        if (funct3 != 3'b000)
          return 1'b1;
        if (funct7 == 7'b0001001)
          return 1'b1;
        case (x[31:20])
          12'h000, 12'h001, 12'h102, 12'h302, 12'h105: return 1'b1;
          default:                                     return 1'b0;
        endcase
      end
      default:       return 1'b0;
    endcase
  endfunction

  // Encodings whose legality the specification leaves open; random code avoids them
  function automatic logic ambiguous32(logic [31:0] x);
    if (x[1:0] != 2'b11)
      return 1'b0;
    if (x[6:2] == OPC_SYSTEM && x[14:12] == 3'b000)
      return x[19:15] != 5'd0 || x[11:7] != 5'd0;
    if (x[6:2] == OPC_MISC_MEM && x[14:12] == 3'b001)
      return x[31:15] != 17'h0 || x[11:7] != 5'd0;
    return 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Decoded op of a legal or illegal 32-bit word
  // -------------------------------------------------------------------------
  function automatic logic [63:0] op_of_word(logic [31:0] x, logic compressed, logic legal);
    logic [63:0] op;
    logic [4:0]  opcode;
    logic [31:0] imm;
    logic        rd_nonzero;
    logic        is_fp_op;

    op = 64'h0;
    op[62] = compressed;
    if (!legal) begin
      op[61] = 1'b1;
      op[63] = ^op[62:0];
      return op;
    end

    opcode     = x[6:2];
    rd_nonzero = (x[11:7] != 5'd0);
    is_fp_op   = (opcode == OPC_OP_FP);

    case (opcode)
      OPC_OP_IMM, OPC_OP_IMM_32, OPC_LOAD, OPC_LOAD_FP, OPC_JALR, OPC_SYSTEM, OPC_MISC_MEM:
        imm = {{20{x[31]}}, x[31:20]};
      OPC_STORE, OPC_STORE_FP:
        imm = {{20{x[31]}}, x[31:25], x[11:7]};
      OPC_BRANCH:
        imm = {{19{x[31]}}, x[31], x[7], x[30:25], x[11:8], 1'b0};
      OPC_LUI, OPC_AUIPC:
        imm = {x[31:12], 12'b0};
      OPC_JAL:
        imm = {{11{x[31]}}, x[31], x[19:12], x[20], x[30:21], 1'b0};
      default:
        imm = {25'b0, x[31:25]};
    endcase

    case (opcode)
      OPC_LUI, OPC_AUIPC, OPC_JAL, OPC_JALR, OPC_LOAD, OPC_OP_IMM, OPC_OP_IMM_32,
      OPC_OP, OPC_OP_32, OPC_AMO:
        op[60] = rd_nonzero;
      OPC_SYSTEM:
        op[60] = rd_nonzero && (x[14:12] != 3'b000);
      OPC_OP_FP:
        op[60] = rd_nonzero && fp_to_int(x);
      default:
        op[60] = 1'b0;
    endcase

    op[59] = (opcode == OPC_LOAD_FP) || (opcode[4:2] == 3'b100) || (is_fp_op && !fp_to_int(x));
    op[58] = (opcode == OPC_JAL) || (opcode == OPC_JALR) || (opcode == OPC_BRANCH);
    op[57] = (opcode == OPC_LOAD) || (opcode == OPC_STORE) || (opcode == OPC_LOAD_FP) ||
             (opcode == OPC_STORE_FP) || (opcode == OPC_AMO);
    op[56] = (opcode == OPC_SYSTEM) || (opcode == OPC_MISC_MEM);
    op[55] = (opcode == OPC_LOAD_FP) || (opcode == OPC_STORE_FP) || is_fp_op || (opcode[4:2] == 3'b100);
    op[54:50] = opcode;
    op[49:47] = x[14:12];
    op[46:42] = x[24:20];
    op[41:37] = x[19:15];
    op[36:32] = x[11:7];
    op[31:0]  = imm;
    op[63]    = ^op[62:0];
    return op;
  endfunction

  // Op of the instruction starting with halfword h0 (h1 is the next halfword)
  function automatic logic [63:0] decode_op(logic [15:0] h0, logic [15:0] h1);
    logic [32:0] expanded;
    logic [31:0] x;

    if (h0[1:0] != 2'b11) begin
      expanded = expand_rvc(h0);
      return op_of_word(expanded[31:0], 1'b1, expanded[32]);
    end
    x = {h1, h0};
    return op_of_word(x, 1'b0, legal32(x));
  endfunction

  function automatic int insn_bytes(logic [15:0] h0);
    return (h0[1:0] == 2'b11) ? 4 : 2;
  endfunction

  function automatic logic [7:0] chunk_parity(logic [255:0] data);
    logic [7:0] parity;
    for (int k = 0; k < 8; k++)
      parity[k] = ^data[32*k +: 32];
    return parity;
  endfunction

  // -------------------------------------------------------------------------
  // Seeded random source, independent of $urandom
  // -------------------------------------------------------------------------
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1234_5678_9ABC_DEF1;
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next();
      if (limit == 0)
        return 0;
      return int'((value >> 16) % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[47:16];
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Random code
  // -------------------------------------------------------------------------
  class random_code;
    static function logic [31:0] legal32_word(bench_random rng);
      logic [4:0] legal_opcodes [21];
      logic [31:0] x;

      legal_opcodes = '{OPC_LOAD, OPC_LOAD_FP, OPC_MISC_MEM, OPC_OP_IMM, OPC_AUIPC, OPC_OP_IMM_32,
                        OPC_STORE, OPC_STORE_FP, OPC_AMO, OPC_OP, OPC_LUI, OPC_OP_32, OPC_MADD,
                        OPC_MSUB, OPC_NMSUB, OPC_NMADD, OPC_OP_FP, OPC_BRANCH, OPC_JALR, OPC_JAL,
                        OPC_SYSTEM};
      forever begin
        x = rng.word();
        x[6:2] = legal_opcodes[rng.below(21)];
        x[1:0] = 2'b11;
        if (x[6:2] == OPC_OP_FP && rng.chance(60)) begin
          x[24:20] = rng.chance(50) ? 5'd0 : {3'b000, x[21:20]};
          x[14:12] = {1'b0, x[13:12] == 2'b11 ? 2'b00 : x[13:12]};
        end
        if (x[6:2] == OPC_SYSTEM && x[14:12] == 3'b000) begin
          x[19:15] = 5'd0;
          x[11:7]  = 5'd0;
          case (rng.below(6))
            0: x[31:20] = 12'h000;
            1: x[31:20] = 12'h001;
            2: x[31:20] = 12'h102;
            3: x[31:20] = 12'h302;
            4: x[31:20] = 12'h105;
            default: x[31:25] = 7'b0001001;
          endcase
        end
        if (x[6:2] == OPC_MISC_MEM && x[14:12] == 3'b001) begin
          x[31:15] = 17'h0;
          x[11:7]  = 5'd0;
        end
        if (legal32(x) && !ambiguous32(x))
          return x;
      end
    endfunction

    static function logic [15:0] legal16_half(bench_random rng);
      logic [31:0] word;
      logic [15:0] c;
      logic [32:0] expanded;

      forever begin
        word = rng.word();
        c    = word[15:0];
        if (c[1:0] == 2'b11)
          continue;
        expanded = expand_rvc(c);
        if (expanded[32])
          return c;
      end
    endfunction

    static function logic [31:0] any32_word(bench_random rng);
      logic [31:0] x;

      forever begin
        x = rng.word();
        x[1:0] = 2'b11;
        if (!ambiguous32(x))
          return x;
      end
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Program image, one per translation mode
  // -------------------------------------------------------------------------
  class program_image;
    logic [15:0] halfwords [longint unsigned];
    longint unsigned salt;

    function new(longint unsigned seed);
      salt = seed * 64'hD6E8_FEB8_6659_FD93 + 64'h1;
    endfunction

    static function longint unsigned key(bit mode, logic [47:0] pc);
      return {16'h0, mode, pc[47:1]};
    endfunction

    // Unwritten halfwords read as a fixed hash of PC and mode
    function logic [15:0] read_half(bit mode, logic [47:0] pc);
      longint unsigned k;
      longint unsigned hash;

      k = key(mode, pc);
      if (halfwords.exists(k))
        return halfwords[k];
      hash = (k + salt) * 64'h9E37_79B9_7F4A_7C15;
      hash = hash ^ (hash >> 29);
      hash = hash * 64'hBF58_476D_1CE4_E5B9;
      return hash[47:32];
    endfunction

    function void write_half(bit mode, logic [47:0] pc, logic [15:0] value);
      halfwords[key(mode, pc)] = value;
    endfunction

    function void write_insn32(bit mode, logic [47:0] pc, logic [31:0] value);
      write_half(mode, pc, value[15:0]);
      write_half(mode, pc + 48'd2, value[31:16]);
    endfunction

    function logic [255:0] read_window(bit mode, logic [47:0] base);
      logic [255:0] data;
      for (int h = 0; h < 16; h++)
        data[16*h +: 16] = read_half(mode, {base[47:5], 5'b0} + 48'(2 * h));
      return data;
    endfunction

    // Sequential random code from start until end; the last instruction may pass end
    function logic [47:0] fill(bit mode, logic [47:0] start, logic [47:0] stop, bench_random rng,
                               int unsigned compressed_percent, int unsigned illegal_percent);
      logic [47:0] pc;
      logic [31:0] word;

      pc = start;
      while (pc < stop) begin
        if (rng.chance(compressed_percent)) begin
          if (rng.chance(illegal_percent)) begin
            word = rng.word();
            write_half(mode, pc, {word[15:2], 2'(rng.below(3))});
          end else begin
            write_half(mode, pc, random_code::legal16_half(rng));
          end
          pc = pc + 48'd2;
        end else begin
          if (rng.chance(illegal_percent))
            write_insn32(mode, pc, random_code::any32_word(rng));
          else
            write_insn32(mode, pc, random_code::legal32_word(rng));
          pc = pc + 48'd4;
        end
      end
      return pc;
    endfunction

    // Lines of 8 and 1 alternate: seven 4-byte then two 2-byte instructions
    function void fill_split(bit mode, logic [47:0] start, int windows, bench_random rng);
      logic [47:0] pc;

      for (int w = 0; w < windows; w++) begin
        pc = start + 48'(32 * w);
        if (w % 2 == 0) begin
          for (int i = 0; i < 7; i++)
            write_insn32(mode, pc + 48'(4 * i), random_code::legal32_word(rng));
          write_half(mode, pc + 48'd28, random_code::legal16_half(rng));
          write_half(mode, pc + 48'd30, random_code::legal16_half(rng));
        end else begin
          for (int i = 0; i < 8; i++)
            write_insn32(mode, pc + 48'(4 * i), random_code::legal32_word(rng));
        end
      end
    endfunction

    // Every window holds seven 4-byte and two 2-byte instructions, so its lines have 8 and 1 ops
    function void fill_nine(bit mode, logic [47:0] start, int windows, bench_random rng);
      logic [47:0] pc;
      int          first;
      int          second;

      for (int w = 0; w < windows; w++) begin
        pc     = start + 48'(32 * w);
        first  = rng.below(9);
        second = rng.below(8);
        if (second >= first)
          second++;
        for (int i = 0; i < 9; i++) begin
          if (i == first || i == second) begin
            write_half(mode, pc, random_code::legal16_half(rng));
            pc = pc + 48'd2;
          end else begin
            write_insn32(mode, pc, random_code::legal32_word(rng));
            pc = pc + 48'd4;
          end
        end
      end
    endfunction

    // Every window ends with a 4-byte instruction at halfword 15
    function void fill_straddling(bit mode, logic [47:0] start, int windows, bench_random rng,
                                  int unsigned compressed_percent, int unsigned illegal_percent);
      logic [47:0] pc;
      logic [47:0] stop;

      pc   = start;
      stop = start + 48'(32 * windows);
      while (pc < stop) begin
        if (pc[4:1] == 4'd15 || (pc[4:1] != 4'd14 && !rng.chance(compressed_percent))) begin
          if (rng.chance(illegal_percent))
            write_insn32(mode, pc, random_code::any32_word(rng));
          else
            write_insn32(mode, pc, random_code::legal32_word(rng));
          pc = pc + 48'd4;
        end else begin
          write_half(mode, pc, random_code::legal16_half(rng));
          pc = pc + 48'd2;
        end
      end
    endfunction

    // Window w holds w mod 8 four-byte instructions ahead of its straddling last one, so the last
    // instruction's number in the window takes every value from 7 to 14
    function void fill_straddling_sizes(bit mode, logic [47:0] start, int windows, bench_random rng);
      logic [47:0] pc;
      int          long_left;
      int          short_left;

      write_half(mode, start, random_code::legal16_half(rng));
      for (int w = 0; w < windows; w++) begin
        pc         = start + 48'(32 * w + 2);
        long_left  = w % 8;
        short_left = 14 - 2 * long_left;
        while (long_left + short_left > 0) begin
          if (long_left > 0 && (short_left == 0 || rng.below(long_left + short_left) < long_left)) begin
            write_insn32(mode, pc, random_code::legal32_word(rng));
            pc = pc + 48'd4;
            long_left--;
          end else begin
            write_half(mode, pc, random_code::legal16_half(rng));
            pc = pc + 48'd2;
            short_left--;
          end
        end
        write_insn32(mode, pc, random_code::legal32_word(rng));
      end
    endfunction

    function void write_halfwords(bit mode, logic [47:0] start, logic [15:0] values [$]);
      foreach (values[i])
        write_half(mode, start + 48'(2 * i), values[i]);
    endfunction

    function logic [31:0] legal_word(bench_random rng);
      return random_code::legal32_word(rng);
    endfunction
  endclass

  // -------------------------------------------------------------------------
  // Op stream predictor
  //
  // Holds the windows accepted in the current stream, the chunk faults seen in
  // them and the retry state. The bench asks it for the next op and for the
  // mark of the op at the head.
  // -------------------------------------------------------------------------
  class op_stream_model;
    program_image image;

    bit          active;
    bit          mode;
    logic [47:0] head_pc;
    bit          retry_first;
    int          wildcard_marks;
    int          mark_source;

    logic [15:0] captured   [longint unsigned];
    logic [7:0]  bad_chunks [longint unsigned];
    bit          cold       [longint unsigned];
    bit          forced     [longint unsigned];

    function new(program_image image_in);
      image = image_in;
      clear();
    endfunction

    function void clear();
      active         = 0;
      mode           = 0;
      head_pc        = '0;
      retry_first    = 0;
      wildcard_marks = 0;
      mark_source    = SOURCE_NONE;
      forced.delete();
      captured.delete();
      bad_chunks.delete();
      cold.delete();
    endfunction

    // Every line is invalid again, so an injected bad op can no longer be read
    function void lines_invalidated();
      forced.delete();
    endfunction

    // Redirect or reset: nothing is expected until the next first window
    function void end_stream();
      active      = 0;
      retry_first = 0;
      captured.delete();
      bad_chunks.delete();
      cold.delete();
    endfunction

    function void refetch_raised();
      active      = 0;
      retry_first = 1;
      captured.delete();
      bad_chunks.delete();
      cold.delete();
    endfunction

    function longint unsigned window_key(logic [47:0] pc);
      return program_image::key(mode, {pc[47:5], 5'b0});
    endfunction

    function void window_accepted(logic [47:0] fetch_pc, bit first, bit stream_mode,
                                  logic [255:0] data, logic [7:0] bad, bit known_cold);
      logic [47:0] base;

      if (first) begin
        active  = 1;
        mode    = stream_mode;
        head_pc = fetch_pc;
      end
      base = {fetch_pc[47:5], 5'b0};
      for (int h = 0; h < 16; h++)
        captured[program_image::key(mode, base + 48'(2 * h))] = data[16*h +: 16];
      bad_chunks[window_key(base)] = bad;
      cold[window_key(base)]       = known_cold;
    endfunction

    function bit window_present(logic [47:0] pc);
      return bad_chunks.exists(window_key(pc));
    endfunction

    function logic [15:0] half(logic [47:0] pc);
      longint unsigned k;
      k = program_image::key(mode, pc);
      if (captured.exists(k))
        return captured[k];
      return image.read_half(mode, pc);
    endfunction

    function int head_bytes();
      return insn_bytes(half(head_pc));
    endfunction

    function logic [63:0] head_op();
      return decode_op(half(head_pc), half(head_pc + 48'd2));
    endfunction

    function void force_mark(bit stream_mode, logic [47:0] pc);
      forced[program_image::key(stream_mode, pc)] = 1;
    endfunction

    // MARK_MUST, MARK_MAY or MARK_NONE for the op at the head
    function int head_mark();
      int          result;
      int          bytes;
      logic [47:0] first_base;
      logic [47:0] pc;
      longint unsigned k;

      result      = MARK_NONE;
      mark_source = SOURCE_NONE;
      bytes       = head_bytes();
      first_base  = {head_pc[47:5], 5'b0};
      for (int offset = 0; offset < bytes; offset += 2) begin
        pc = head_pc + 48'(offset);
        k  = window_key(pc);
        if (!bad_chunks.exists(k))
          continue;
        if (bad_chunks[k][pc[4:2]]) begin
          mark_source = SOURCE_CHUNK;
          if ({pc[47:5], 5'b0} == first_base)
            result = MARK_MUST;
          else if (cold[window_key(first_base)] && result < MARK_MUST)
            result = MARK_MUST;
          else if (result < MARK_MAY)
            result = MARK_MAY;
        end
      end
      if (forced.exists(program_image::key(mode, head_pc))) begin
        result      = MARK_MUST;
        mark_source = SOURCE_FORCED;
      end
      if (wildcard_marks > 0 && result == MARK_NONE) begin
        result      = MARK_MAY;
        mark_source = SOURCE_WILDCARD;
      end
      return result;
    endfunction

    function void advance();
      head_pc = head_pc + 48'(head_bytes());
    endfunction

    // Called after head_mark when the mark has been acted on
    function void consume_mark();
      if (mark_source == SOURCE_FORCED)
        forced.delete(program_image::key(mode, head_pc));
      else if (mark_source == SOURCE_WILDCARD)
        wildcard_marks--;
    endfunction

    // PC of the first instruction that starts at or after limit, walking from pc
    function logic [47:0] walk_to(logic [47:0] pc, logic [47:0] limit);
      while (pc < limit)
        pc = pc + 48'(insn_bytes(half(pc)));
      return pc;
    endfunction
  endclass

endpackage
