// -----------------------------------------------------------------------------
// fp32_add_normalize.sv : adder normalisation and rounding decision
// -----------------------------------------------------------------------------

module fp32_add_normalize (
  input  logic [27:0] sum,
  input  logic        sticky_in,
  input  logic [7:0]  larger_exponent,
  output logic [23:0] significand,
  output logic        round_up,
  output logic [8:0]  exponent,
  output logic        zero
);

  logic [4:0]  leading_zeros;
  logic [4:0]  shift;
  logic [27:0] normalized;
  logic        round_bit;
  logic        sticky;

  fp32_lzc #(
    .WIDTH (28)
  ) leading_zero_count (
    .value (sum),
    .count (leading_zeros)
  );

  // Subnormal results stop the shift at exponent 1
  assign shift    = (8'(leading_zeros) > larger_exponent) ? larger_exponent[4:0] : leading_zeros;
  assign exponent = 9'(larger_exponent) + 9'd1 - 9'(shift);
  assign zero     = leading_zeros == 5'd28;

  assign normalized = sum << shift;

  // Round to nearest, ties to even
  assign significand = normalized[27:4];
  assign round_bit   = normalized[3];
  assign sticky      = sticky_in | (|normalized[2:0]);
  assign round_up    = round_bit & (sticky | significand[0]);

endmodule
