// -----------------------------------------------------------------------------
// fp32_add_special.sv : NaN and infinity results of the adder
// -----------------------------------------------------------------------------

module fp32_add_special (
  input  logic        a_sign,
  input  logic        a_infinite,
  input  logic        a_nan,
  input  logic        b_sign,
  input  logic        b_infinite,
  input  logic        b_nan,
  output logic        special,
  output logic [31:0] special_result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic nan;

  // Opposite infinities are invalid
  assign nan     = a_nan | b_nan | (a_infinite & b_infinite & (a_sign != b_sign));
  assign special = nan | a_infinite | b_infinite;

  always_comb begin
    if (nan) begin
      special_result = CANONICAL_NAN;
    end else if (a_infinite) begin
      special_result = {a_sign, 8'hFF, 23'd0};
    end else begin
      special_result = {b_sign, 8'hFF, 23'd0};
    end
  end

endmodule
