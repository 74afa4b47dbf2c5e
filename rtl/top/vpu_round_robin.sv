// -----------------------------------------------------------------------------
// vpu_round_robin.sv : round-robin pick over eight requesters
// -----------------------------------------------------------------------------

module vpu_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // The last grant is kept as is, and the mask of requesters above it is
  // formed at the start of the next cycle, off the grant path.
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;

  assign above[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_above
    assign above[i] = |last[i-1:0];
  end

  assign masked = request & above;

  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + 1'b1);
    end else begin
      grant = request & (~request + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last <= '0;
    end else if (request != '0) begin
      last <= grant;
    end
  end

endmodule
