// -----------------------------------------------------------------------------
// fp32_fma_align.sv : addend alignment and sticky bit
// -----------------------------------------------------------------------------

module fp32_fma_align (
  input  logic [23:0] significand,
  input  logic [6:0]  shift,
  input  logic        subtract,
  output logic [77:0] addend,
  output logic        sticky,
  output logic        carry_in
);

  // Frame in bits 100:24, sticky in bits 23:0
  logic [100:0] extended;
  logic [76:0]  aligned;

  assign extended = {1'b0, significand, 76'd0} >> shift;
  assign aligned  = extended[100:24];
  assign sticky   = |extended[23:0];

  // Bits shifted out make the true addend larger than the frame, so a
  // subtraction drops the increment and leaves the sticky bit set
  assign addend   = subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign carry_in = subtract & ~sticky;

endmodule
