// -----------------------------------------------------------------------------
// fp32_csa_level.sv : one level of a carry-save reduction tree
// -----------------------------------------------------------------------------

module fp32_csa_level #(
  parameter  int WIDTH   = 48,
  parameter  int INPUTS  = 24,
  localparam int OUTPUTS = 2 * (INPUTS / 3) + INPUTS % 3
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = INPUTS / 3;

  // Three rows into two
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    fp32_csa #(
      .WIDTH (WIDTH)
    ) csa (
      .x     (rows_in[3*g]),
      .y     (rows_in[3*g+1]),
      .z     (rows_in[3*g+2]),
      .sum   (rows_out[2*g]),
      .carry (rows_out[2*g+1])
    );
  end

  // Leftover rows
  for (genvar r = 0; r < INPUTS % 3; r++) begin : gen_pass
    assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
  end

endmodule
