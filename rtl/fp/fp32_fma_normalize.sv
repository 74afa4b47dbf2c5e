// -----------------------------------------------------------------------------
// fp32_fma_normalize.sv : normalising shift and rounding decision
// -----------------------------------------------------------------------------

module fp32_fma_normalize (
  input  logic [76:0] magnitude,
  input  logic [6:0]  shift,
  input  logic        sticky_in,
  output logic [23:0] significand,
  output logic        round_up
);

  logic [76:0] normalized;
  logic        round_bit;
  logic        sticky;

  assign normalized = magnitude << shift;

  // Round to nearest, ties to even
  assign significand = normalized[76:53];
  assign round_bit   = normalized[52];
  assign sticky      = sticky_in | (|normalized[51:0]);
  assign round_up    = round_bit & (sticky | significand[0]);

endmodule
