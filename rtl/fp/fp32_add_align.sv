// -----------------------------------------------------------------------------
// fp32_add_align.sv : alignment and significand addition
// -----------------------------------------------------------------------------

module fp32_add_align (
  input  logic [23:0] larger,
  input  logic [23:0] smaller,
  input  logic [4:0]  shift,
  input  logic        subtract,
  output logic [27:0] sum,
  output logic        sticky
);

  // Frame in bits 54:28 with three guard bits, sticky in bits 27:0
  logic [54:0] extended;
  logic [27:0] aligned;
  logic [27:0] operand;
  logic        carry_in;

  assign extended = {smaller, 31'd0} >> shift;
  assign aligned  = {1'b0, extended[54:28]};
  assign sticky   = |extended[27:0];

  // Bits shifted out make the true operand larger than the frame, so a
  // subtraction drops the increment and leaves the sticky bit set
  assign operand  = subtract ? ~aligned : aligned;
  assign carry_in = subtract & ~sticky;

  // The larger magnitude comes first, so the difference is never negative
  assign sum = {1'b0, larger, 3'b000} + operand + 28'(carry_in);

endmodule
