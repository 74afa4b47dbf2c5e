// -----------------------------------------------------------------------------
// fp32_pack.sv : rounding increment and binary32 packing
// -----------------------------------------------------------------------------

module fp32_pack (
  input  logic        sign,
  input  logic [9:0]  exponent,
  input  logic [23:0] significand,
  input  logic        round_up,
  output logic [31:0] result
);

  logic [7:0]  field;
  logic [30:0] magnitude;
  logic        overflow;

  // A clear leading bit marks a subnormal or zero, whose field is 0
  assign field = significand[23] ? exponent[7:0] : 8'd0;

  // A carry out of the fraction moves into the exponent field
  assign magnitude = {field, significand[22:0]} + {30'd0, round_up};

  assign overflow = significand[23] & (exponent >= 10'd255);

  assign result = overflow ? {sign, 8'hFF, 23'd0} : {sign, magnitude};

endmodule
