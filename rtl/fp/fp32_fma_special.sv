// -----------------------------------------------------------------------------
// fp32_fma_special.sv : NaN and infinity results of the FMA
// -----------------------------------------------------------------------------

module fp32_fma_special (
  input  logic        a_zero,
  input  logic        a_infinite,
  input  logic        a_nan,
  input  logic        b_zero,
  input  logic        b_infinite,
  input  logic        b_nan,
  input  logic        c_sign,
  input  logic        c_infinite,
  input  logic        c_nan,
  input  logic        product_sign,
  output logic        special,
  output logic [31:0] special_result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic product_infinite;
  logic invalid;
  logic nan;

  // Invalid operations
  assign product_infinite = a_infinite | b_infinite;
  assign invalid          = (a_infinite & b_zero)
                          | (a_zero & b_infinite)
                          | (product_infinite & c_infinite & (product_sign != c_sign));
  assign nan              = a_nan | b_nan | c_nan | invalid;

  assign special = nan | product_infinite | c_infinite;

  always_comb begin
    if (nan) begin
      special_result = CANONICAL_NAN;
    end else if (product_infinite) begin
      special_result = {product_sign, 8'hFF, 23'd0};
    end else begin
      special_result = {c_sign, 8'hFF, 23'd0};
    end
  end

endmodule
