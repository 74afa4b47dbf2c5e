// -----------------------------------------------------------------------------
// fp32_fma_sum.sv : carry-propagate sum and magnitude
// -----------------------------------------------------------------------------

module fp32_fma_sum (
  input  logic [77:0] sum,
  input  logic [77:0] carry,
  output logic [76:0] magnitude,
  output logic        negative
);

  logic [77:0] total;
  logic [76:0] total_less_one;

  // Both sums in parallel, the second through one row of all ones
  assign total          = sum + carry;
  assign total_less_one = ~(sum[76:0] ^ carry[76:0]) + {(sum[75:0] | carry[75:0]), 1'b0};

  // The negation of a negative total is the complement of total minus one
  assign negative  = total[77];
  assign magnitude = negative ? ~total_less_one : total[76:0];

endmodule
