// -----------------------------------------------------------------------------
// vpu_lane.sv : one FMA lane with its pass-through delay line
// -----------------------------------------------------------------------------

module vpu_lane (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        issue,
  input  logic [2:0]  op,
  input  logic        live,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic [31:0] load_data,

  input  logic        shift_enable,
  output logic [31:0] result
);

  localparam logic [31:0] ONE           = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam int          DELAY         = vpu_pkg::FMA_STAGES + 1;

  // ---------------------------------------------------------------------------
  // Operand mapping
  // ---------------------------------------------------------------------------

  // Loads and tail elements bypass the FMA, so a NaN payload in the old value is kept
  logic        pass;
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic [31:0] addend;

  assign pass = (op == vpu_pkg::OP_LOAD) || !live;

  always_comb begin
    case (op)
      vpu_pkg::OP_ADD: begin
        multiplicand = operand_b;
        multiplier   = ONE;
        addend       = operand_a;
      end
      vpu_pkg::OP_MUL: begin
        multiplicand = operand_b;
        multiplier   = operand_a;
        addend       = NEGATIVE_ZERO;
      end
      default: begin
        multiplicand = operand_a;
        multiplier   = operand_b;
        addend       = operand_c;
      end
    endcase
    if (pass) begin
      addend = ((op == vpu_pkg::OP_LOAD) && live) ? load_data : operand_c;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane input registers
  // ---------------------------------------------------------------------------

  logic        input_clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic        pass_input;

  vpu_icg input_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    a          <= multiplicand;
    b          <= multiplier;
    c          <= addend;
    pass_input <= pass;
  end

  // ---------------------------------------------------------------------------
  // FMA and pass-through delay
  // ---------------------------------------------------------------------------

  logic [31:0]             fma_result;
  logic                    delay_clk;
  logic [DELAY-1:1][31:0]  delay_data;
  logic [DELAY-1:1]        delay_pass;

  fp32_fma fma (
    .clk    (clk),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (fma_result)
  );

  vpu_icg delay_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_data[1] <= c;
    delay_pass[1] <= pass_input;
    for (int stage = 2; stage < DELAY; stage++) begin
      delay_data[stage] <= delay_data[stage-1];
      delay_pass[stage] <= delay_pass[stage-1];
    end
  end

  assign result = delay_pass[DELAY-1] ? delay_data[DELAY-1] : fma_result;

endmodule
