// -----------------------------------------------------------------------------
// fp32_add.sv : binary32 adder, four stages
// -----------------------------------------------------------------------------

module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, order by magnitude
  // ---------------------------------------------------------------------------

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        a_infinite;
  logic        a_nan;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;
  logic        b_infinite;
  logic        b_nan;

  fp32_unpack unpack_a (
    .value       (a),
    .sign        (a_sign),
    .exponent    (a_exponent),
    .significand (a_significand),
    .zero        (),
    .infinite    (a_infinite),
    .nan         (a_nan)
  );

  fp32_unpack unpack_b (
    .value       (b),
    .sign        (b_sign),
    .exponent    (b_exponent),
    .significand (b_significand),
    .zero        (),
    .infinite    (b_infinite),
    .nan         (b_nan)
  );

  logic        special;
  logic [31:0] special_result;

  fp32_add_special classify (
    .a_sign         (a_sign),
    .a_infinite     (a_infinite),
    .a_nan          (a_nan),
    .b_sign         (b_sign),
    .b_infinite     (b_infinite),
    .b_nan          (b_nan),
    .special        (special),
    .special_result (special_result)
  );

  // Both exponent differences in parallel with the magnitude compare
  logic       a_larger;
  logic [7:0] a_ahead;
  logic [7:0] b_ahead;
  logic [7:0] difference;
  logic [4:0] shift;

  assign a_larger   = a[30:0] >= b[30:0];
  assign a_ahead    = a_exponent - b_exponent;
  assign b_ahead    = b_exponent - a_exponent;
  assign difference = a_larger ? a_ahead : b_ahead;
  assign shift      = (difference > 8'd31) ? 5'd31 : difference[4:0];

  logic [23:0] stage1_larger;
  logic [23:0] stage1_smaller;
  logic [7:0]  stage1_larger_exponent;
  logic [4:0]  stage1_shift;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_special;
  logic [31:0] stage1_special_result;

  always_ff @(posedge clk) begin
    stage1_larger          <= a_larger ? a_significand : b_significand;
    stage1_smaller         <= a_larger ? b_significand : a_significand;
    stage1_larger_exponent <= a_larger ? a_exponent : b_exponent;
    stage1_shift           <= shift;
    stage1_sign            <= a_larger ? a_sign : b_sign;
    stage1_subtract        <= a_sign ^ b_sign;
    stage1_special         <= special;
    stage1_special_result  <= special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: alignment and addition
  // ---------------------------------------------------------------------------

  logic [27:0] sum;
  logic        sticky;

  fp32_add_align align (
    .larger   (stage1_larger),
    .smaller  (stage1_smaller),
    .shift    (stage1_shift),
    .subtract (stage1_subtract),
    .sum      (sum),
    .sticky   (sticky)
  );

  logic [27:0] stage2_sum;
  logic        stage2_sticky;
  logic [7:0]  stage2_larger_exponent;
  logic        stage2_sign;
  logic        stage2_zero_sign;
  logic        stage2_special;
  logic [31:0] stage2_special_result;

  // An exact zero is +0 unless both operands were zeros of one sign
  always_ff @(posedge clk) begin
    stage2_sum             <= sum;
    stage2_sticky          <= sticky;
    stage2_larger_exponent <= stage1_larger_exponent;
    stage2_sign            <= stage1_sign;
    stage2_zero_sign       <= stage1_sign & ~stage1_subtract;
    stage2_special         <= stage1_special;
    stage2_special_result  <= stage1_special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: normalisation and rounding decision
  // ---------------------------------------------------------------------------

  logic [23:0] significand;
  logic        round_up;
  logic [8:0]  exponent;
  logic        zero;

  fp32_add_normalize normalize (
    .sum             (stage2_sum),
    .sticky_in       (stage2_sticky),
    .larger_exponent (stage2_larger_exponent),
    .significand     (significand),
    .round_up        (round_up),
    .exponent        (exponent),
    .zero            (zero)
  );

  logic [23:0] stage3_significand;
  logic        stage3_round_up;
  logic [8:0]  stage3_exponent;
  logic        stage3_sign;
  logic        stage3_special;
  logic [31:0] stage3_special_result;

  always_ff @(posedge clk) begin
    stage3_significand    <= significand;
    stage3_round_up       <= round_up;
    stage3_exponent       <= exponent;
    stage3_sign           <= zero ? stage2_zero_sign : stage2_sign;
    stage3_special        <= stage2_special;
    stage3_special_result <= stage2_special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: rounding and packing
  // ---------------------------------------------------------------------------

  logic [31:0] packed_result;

  fp32_pack pack (
    .sign        (stage3_sign),
    .exponent    (10'(stage3_exponent)),
    .significand (stage3_significand),
    .round_up    (stage3_round_up),
    .result      (packed_result)
  );

  always_ff @(posedge clk) begin
    result <= stage3_special ? stage3_special_result : packed_result;
  end

endmodule
