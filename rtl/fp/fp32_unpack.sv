// -----------------------------------------------------------------------------
// fp32_unpack.sv : binary32 fields and operand class
// -----------------------------------------------------------------------------

module fp32_unpack (
  input  logic [31:0] value,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [23:0] significand,
  output logic        zero,
  output logic        infinite,
  output logic        nan
);

  logic [7:0]  field;
  logic [22:0] fraction;
  logic        field_zero;
  logic        field_ones;

  assign field      = value[30:23];
  assign fraction   = value[22:0];
  assign field_zero = field == 8'h00;
  assign field_ones = field == 8'hFF;

  // Subnormals share the exponent of the smallest normal
  assign sign        = value[31];
  assign exponent    = field_zero ? 8'd1 : field;
  assign significand = {~field_zero, fraction};

  // Class
  assign zero     = field_zero & (fraction == 23'd0);
  assign infinite = field_ones & (fraction == 23'd0);
  assign nan      = field_ones & (fraction != 23'd0);

endmodule
