// -----------------------------------------------------------------------------
// fp32_fma_multiply.sv : partial products and first reduction levels
// -----------------------------------------------------------------------------

module fp32_fma_multiply (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [5:0][47:0] rows
);

  // Partial products
  logic [23:0][47:0] partial;

  for (genvar i = 0; i < 24; i++) begin : gen_partial
    assign partial[i] = multiplier[i] ? {24'd0, multiplicand} << i : 48'd0;
  end

  // Reduction 24, 16, 11, 8, 6
  logic [15:0][47:0] level_16;
  logic [10:0][47:0] level_11;
  logic [7:0][47:0]  level_8;

  fp32_csa_level #(.WIDTH(48), .INPUTS(24)) reduce_24 (.rows_in(partial),  .rows_out(level_16));
  fp32_csa_level #(.WIDTH(48), .INPUTS(16)) reduce_16 (.rows_in(level_16), .rows_out(level_11));
  fp32_csa_level #(.WIDTH(48), .INPUTS(11)) reduce_11 (.rows_in(level_11), .rows_out(level_8));
  fp32_csa_level #(.WIDTH(48), .INPUTS(8))  reduce_8  (.rows_in(level_8),  .rows_out(rows));

endmodule
