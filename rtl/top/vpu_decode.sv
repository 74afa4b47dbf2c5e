// -----------------------------------------------------------------------------
// vpu_decode.sv : dispatch word to micro-op fields
// -----------------------------------------------------------------------------

module vpu_decode
  import vpu_pkg::*;
(
  input  logic [79:0] word,
  output logic [2:0]  core,
  output op_t         op,
  output logic        vf,
  output logic        illegal,
  output logic        retire,
  output logic [2:0]  beats,
  output logic        uses_vs1,
  output logic        uses_vs2,
  output logic [4:0]  vd,
  output logic [4:0]  vs1,
  output logic [4:0]  vs2,
  output logic [5:0]  vl,
  output logic [31:0] scalar
);

  // ---------------------------------------------------------------------------
  // Fields
  // ---------------------------------------------------------------------------

  localparam logic [6:0] OPCODE_OP_V     = 7'b1010111;
  localparam logic [6:0] OPCODE_LOAD_FP  = 7'b0000111;
  localparam logic [6:0] OPCODE_STORE_FP = 7'b0100111;
  localparam logic [2:0] FUNCT3_OPFVV    = 3'b001;
  localparam logic [2:0] FUNCT3_OPFVF    = 3'b101;
  localparam logic [2:0] FUNCT3_WIDTH32  = 3'b110;
  localparam logic [5:0] FUNCT6_ADD      = 6'b000000;
  localparam logic [5:0] FUNCT6_REDSUM   = 6'b000001;
  localparam logic [5:0] FUNCT6_MUL      = 6'b100100;
  localparam logic [5:0] FUNCT6_MACC     = 6'b101100;

  logic [31:0] instruction;
  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [5:0]  funct6;
  logic        masked;
  logic        common_legal;
  logic        unit_stride;
  logic [5:0]  clipped_vl;
  logic [2:0]  transfer_beats;

  assign instruction = word[31:0];
  assign scalar      = word[63:32];
  assign core        = word[66:64];
  assign vl          = word[72:67];
  assign opcode      = instruction[6:0];
  assign funct3      = instruction[14:12];
  assign funct6      = instruction[31:26];
  assign masked      = !instruction[25];
  assign vd          = instruction[11:7];
  assign vs1         = instruction[19:15];
  assign vs2         = instruction[24:20];

  assign common_legal = !masked && word[79:73] == '0 && vl <= 6'd32;
  assign unit_stride  = funct3 == FUNCT3_WIDTH32 && instruction[31:26] == '0 && instruction[24:20] == '0;

  // Beats of a transfer, vl clipped so that an illegal load still drains a bounded count
  assign clipped_vl     = vl > 6'd32 ? 6'd32 : vl;
  assign transfer_beats = 3'((clipped_vl + 6'd7) >> 3);

  // ---------------------------------------------------------------------------
  // Operation and legality
  // ---------------------------------------------------------------------------

  always_comb begin
    op       = OP_ADD;
    vf       = 1'b0;
    illegal  = 1'b1;
    uses_vs1 = 1'b0;
    uses_vs2 = 1'b0;
    beats    = 3'd0;

    case (opcode)
      OPCODE_OP_V: begin
        uses_vs2 = 1'b1;
        if (funct3 == FUNCT3_OPFVV) begin
          uses_vs1 = 1'b1;
          case (funct6)
            FUNCT6_ADD: begin
              op      = OP_ADD;
              illegal = !common_legal;
            end
            FUNCT6_MUL: begin
              op      = OP_MUL;
              illegal = !common_legal;
            end
            FUNCT6_MACC: begin
              op      = OP_MACC;
              illegal = !common_legal;
            end
            FUNCT6_REDSUM: begin
              op      = OP_REDSUM;
              illegal = !common_legal;
            end
            default: begin
              illegal = 1'b1;
            end
          endcase
        end else if (funct3 == FUNCT3_OPFVF) begin
          vf = 1'b1;
          case (funct6)
            FUNCT6_ADD: begin
              op      = OP_ADD;
              illegal = !common_legal;
            end
            FUNCT6_MUL: begin
              op      = OP_MUL;
              illegal = !common_legal;
            end
            FUNCT6_MACC: begin
              op      = OP_MACC;
              illegal = !common_legal;
            end
            default: begin
              illegal = 1'b1;
            end
          endcase
        end
      end

      // Every LOAD-FP word drains its beats, legal or not
      OPCODE_LOAD_FP: begin
        op      = OP_LOAD;
        illegal = !(common_legal && unit_stride);
        beats   = transfer_beats;
      end

      OPCODE_STORE_FP: begin
        op      = OP_STORE;
        illegal = !(common_legal && unit_stride);
        beats   = illegal ? 3'd0 : transfer_beats;
      end

      default: begin
        illegal = 1'b1;
      end
    endcase
  end

  assign retire = illegal || vl == '0;

endmodule
