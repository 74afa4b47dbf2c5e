// -----------------------------------------------------------------------------
// fp32_fma_exponent.sv : addend shift and frame exponent
// -----------------------------------------------------------------------------

module fp32_fma_exponent (
  input  logic [7:0] a_exponent,
  input  logic [7:0] b_exponent,
  input  logic [7:0] c_exponent,
  input  logic       product_zero,
  output logic [6:0] shift,
  output logic [8:0] limit
);

  // Value of c_exponent at which the unshifted addend (frame bits 75:52)
  // lines up with the product (frame bits 49:2)
  logic signed [10:0] product_exponent;
  logic signed [10:0] difference;
  logic               addend_ahead;

  assign product_exponent = 11'(a_exponent) + 11'(b_exponent) - 11'sd100;
  assign difference       = product_exponent - 11'(c_exponent);

  // A far larger addend is pinned at the top of the frame, which keeps the
  // product below its round bit
  assign addend_ahead = product_zero | (difference < 0);

  always_comb begin
    if (addend_ahead) begin
      shift = 7'd0;
    end else if (difference > 11'sd76) begin
      shift = 7'd76;
    end else begin
      shift = difference[6:0];
    end
  end

  // Frame bit 76 has biased exponent limit + 1, so limit is also the
  // largest normalising shift that keeps the result exponent at 1 or above
  assign limit = addend_ahead ? 9'(c_exponent) : product_exponent[8:0];

endmodule
