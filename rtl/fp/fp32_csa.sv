// -----------------------------------------------------------------------------
// fp32_csa.sv : carry-save adder row
// -----------------------------------------------------------------------------

module fp32_csa #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int TOP = WIDTH - 2;

  logic [TOP:0] majority;

  // The carry out of the top bit is dropped, the rows being sums modulo 2**WIDTH
  assign sum      = x ^ y ^ z;
  assign majority = (x[TOP:0] & y[TOP:0]) | (x[TOP:0] & z[TOP:0]) | (y[TOP:0] & z[TOP:0]);
  assign carry    = {majority, 1'b0};

endmodule
