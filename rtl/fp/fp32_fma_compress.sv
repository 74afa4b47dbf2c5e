// -----------------------------------------------------------------------------
// fp32_fma_compress.sv : product reduction and addend merge
// -----------------------------------------------------------------------------

module fp32_fma_compress (
  input  logic [5:0][47:0] rows,
  input  logic [77:0] addend,
  input  logic        carry_in,
  output logic [77:0] sum,
  output logic [77:0] carry
);

  // Reduction 6, 4, 3, 2
  logic [3:0][47:0] level_4;
  logic [2:0][47:0] level_3;
  logic [1:0][47:0] level_2;

  fp32_csa_level #(.WIDTH(48), .INPUTS(6)) reduce_6 (.rows_in(rows),    .rows_out(level_4));
  fp32_csa_level #(.WIDTH(48), .INPUTS(4)) reduce_4 (.rows_in(level_4), .rows_out(level_3));
  fp32_csa_level #(.WIDTH(48), .INPUTS(3)) reduce_3 (.rows_in(level_3), .rows_out(level_2));

  // Product rows into the sum frame above two guard bits. Two are enough
  // because addend bits only fall below the frame when the product has at
  // least 24 significant bits, which keeps the round bit inside the frame.
  logic [77:0] product_sum;
  logic [77:0] product_carry;
  logic [77:0] merged_carry;

  assign product_sum   = {28'd0, level_2[0], 2'b00};
  assign product_carry = {28'd0, level_2[1], 2'b00};

  fp32_csa #(
    .WIDTH (78)
  ) merge (
    .x     (product_sum),
    .y     (product_carry),
    .z     (addend),
    .sum   (sum),
    .carry (merged_carry)
  );

  // The merged carry row has a free bit 0 for the two's complement increment
  assign carry = merged_carry | 78'(carry_in);

endmodule
