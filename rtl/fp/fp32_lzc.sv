// -----------------------------------------------------------------------------
// fp32_lzc.sv : leading zero count, binary tree
// -----------------------------------------------------------------------------

module fp32_lzc #(
  parameter  int WIDTH      = 77,
  localparam int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = COUNT_BITS;
  localparam int PADDED = 1 << LEVELS;

  // A one placed after the value makes an all-zero input count WIDTH
  logic [PADDED-1:0] padded;

  assign padded = PADDED'({value, 1'b1}) << (PADDED - WIDTH - 1);

  // Pairs of nodes merge level by level, node n replacing nodes 2n and 2n+1
  logic              empty [PADDED];
  logic [LEVELS-1:0] zeros [PADDED];

  always_comb begin
    for (int n = 0; n < PADDED; n++) begin
      empty[n] = ~padded[n];
      zeros[n] = '0;
    end

    for (int k = 1; k <= LEVELS; k++) begin
      for (int n = 0; n < (PADDED >> k); n++) begin
        if (empty[2*n+1]) begin
          zeros[n] = zeros[2*n] | LEVELS'(1 << (k - 1));
        end else begin
          zeros[n] = zeros[2*n+1];
        end
        empty[n] = empty[2*n+1] & empty[2*n];
      end
    end
  end

  assign count = zeros[0];

endmodule
