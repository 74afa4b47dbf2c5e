// -----------------------------------------------------------------------------
// fp32_fma.sv : binary32 fused multiply-add, six stages
// -----------------------------------------------------------------------------

module fp32_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  // ---------------------------------------------------------------------------
  // Stage 1: unpack, exponents, partial products
  // ---------------------------------------------------------------------------

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [23:0] a_significand;
  logic        a_zero;
  logic        a_infinite;
  logic        a_nan;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [23:0] b_significand;
  logic        b_zero;
  logic        b_infinite;
  logic        b_nan;
  logic        c_sign;
  logic [7:0]  c_exponent;
  logic [23:0] c_significand;
  logic        c_infinite;
  logic        c_nan;

  fp32_unpack unpack_a (
    .value       (a),
    .sign        (a_sign),
    .exponent    (a_exponent),
    .significand (a_significand),
    .zero        (a_zero),
    .infinite    (a_infinite),
    .nan         (a_nan)
  );

  fp32_unpack unpack_b (
    .value       (b),
    .sign        (b_sign),
    .exponent    (b_exponent),
    .significand (b_significand),
    .zero        (b_zero),
    .infinite    (b_infinite),
    .nan         (b_nan)
  );

  fp32_unpack unpack_c (
    .value       (c),
    .sign        (c_sign),
    .exponent    (c_exponent),
    .significand (c_significand),
    .zero        (),
    .infinite    (c_infinite),
    .nan         (c_nan)
  );

  logic             product_sign;
  logic             special;
  logic [31:0]      special_result;
  logic [6:0]       addend_shift;
  logic [8:0]       limit;
  logic [5:0][47:0] product_rows;

  assign product_sign = a_sign ^ b_sign;

  fp32_fma_special classify (
    .a_zero         (a_zero),
    .a_infinite     (a_infinite),
    .a_nan          (a_nan),
    .b_zero         (b_zero),
    .b_infinite     (b_infinite),
    .b_nan          (b_nan),
    .c_sign         (c_sign),
    .c_infinite     (c_infinite),
    .c_nan          (c_nan),
    .product_sign   (product_sign),
    .special        (special),
    .special_result (special_result)
  );

  fp32_fma_exponent exponent (
    .a_exponent   (a_exponent),
    .b_exponent   (b_exponent),
    .c_exponent   (c_exponent),
    .product_zero (a_zero | b_zero),
    .shift        (addend_shift),
    .limit        (limit)
  );

  fp32_fma_multiply multiply (
    .multiplicand (a_significand),
    .multiplier   (b_significand),
    .rows         (product_rows)
  );

  logic [5:0][47:0] stage1_rows;
  logic [23:0]      stage1_c_significand;
  logic [6:0]       stage1_addend_shift;
  logic [8:0]       stage1_limit;
  logic             stage1_product_sign;
  logic             stage1_subtract;
  logic             stage1_special;
  logic [31:0]      stage1_special_result;

  always_ff @(posedge clk) begin
    stage1_rows           <= product_rows;
    stage1_c_significand  <= c_significand;
    stage1_addend_shift   <= addend_shift;
    stage1_limit          <= limit;
    stage1_product_sign   <= product_sign;
    stage1_subtract       <= product_sign ^ c_sign;
    stage1_special        <= special;
    stage1_special_result <= special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: addend alignment, product reduction
  // ---------------------------------------------------------------------------

  logic [77:0] addend;
  logic        sticky;
  logic        carry_in;
  logic [77:0] sum_row;
  logic [77:0] carry_row;

  fp32_fma_align align (
    .significand (stage1_c_significand),
    .shift       (stage1_addend_shift),
    .subtract    (stage1_subtract),
    .addend      (addend),
    .sticky      (sticky),
    .carry_in    (carry_in)
  );

  fp32_fma_compress compress (
    .rows     (stage1_rows),
    .addend   (addend),
    .carry_in (carry_in),
    .sum      (sum_row),
    .carry    (carry_row)
  );

  logic [77:0] stage2_sum_row;
  logic [77:0] stage2_carry_row;
  logic        stage2_sticky;
  logic [8:0]  stage2_limit;
  logic        stage2_product_sign;
  logic        stage2_subtract;
  logic        stage2_special;
  logic [31:0] stage2_special_result;

  always_ff @(posedge clk) begin
    stage2_sum_row        <= sum_row;
    stage2_carry_row      <= carry_row;
    stage2_sticky         <= sticky;
    stage2_limit          <= stage1_limit;
    stage2_product_sign   <= stage1_product_sign;
    stage2_subtract       <= stage1_subtract;
    stage2_special        <= stage1_special;
    stage2_special_result <= stage1_special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: wide addition
  // ---------------------------------------------------------------------------

  logic [76:0] magnitude;
  logic        negative;

  fp32_fma_sum wide_sum (
    .sum       (stage2_sum_row),
    .carry     (stage2_carry_row),
    .magnitude (magnitude),
    .negative  (negative)
  );

  logic [76:0] stage3_magnitude;
  logic        stage3_sticky;
  logic [8:0]  stage3_limit;
  logic        stage3_sign;
  logic        stage3_zero_sign;
  logic        stage3_special;
  logic [31:0] stage3_special_result;

  // An exact zero is +0 unless both terms were zeros of one sign
  always_ff @(posedge clk) begin
    stage3_magnitude      <= magnitude;
    stage3_sticky         <= stage2_sticky;
    stage3_limit          <= stage2_limit;
    stage3_sign           <= stage2_product_sign ^ negative;
    stage3_zero_sign      <= stage2_product_sign & ~stage2_subtract;
    stage3_special        <= stage2_special;
    stage3_special_result <= stage2_special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: leading zero count
  // ---------------------------------------------------------------------------

  logic [6:0] leading_zeros;
  logic [6:0] normalize_shift;
  logic       zero;

  fp32_lzc #(
    .WIDTH (77)
  ) leading_zero_count (
    .value (stage3_magnitude),
    .count (leading_zeros)
  );

  // Subnormal results stop the shift at exponent 1
  assign normalize_shift = (stage3_limit < 9'(leading_zeros)) ? stage3_limit[6:0] : leading_zeros;
  assign zero            = leading_zeros == 7'd77;

  logic [76:0] stage4_magnitude;
  logic [6:0]  stage4_normalize_shift;
  logic [9:0]  stage4_exponent;
  logic        stage4_sticky;
  logic        stage4_sign;
  logic        stage4_special;
  logic [31:0] stage4_special_result;

  always_ff @(posedge clk) begin
    stage4_magnitude       <= stage3_magnitude;
    stage4_normalize_shift <= normalize_shift;
    stage4_exponent        <= 10'(stage3_limit) + 10'd1 - 10'(normalize_shift);
    stage4_sticky          <= stage3_sticky;
    stage4_sign            <= zero ? stage3_zero_sign : stage3_sign;
    stage4_special         <= stage3_special;
    stage4_special_result  <= stage3_special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: normalisation and rounding decision
  // ---------------------------------------------------------------------------

  logic [23:0] significand;
  logic        round_up;

  fp32_fma_normalize normalize (
    .magnitude   (stage4_magnitude),
    .shift       (stage4_normalize_shift),
    .sticky_in   (stage4_sticky),
    .significand (significand),
    .round_up    (round_up)
  );

  logic [23:0] stage5_significand;
  logic        stage5_round_up;
  logic [9:0]  stage5_exponent;
  logic        stage5_sign;
  logic        stage5_special;
  logic [31:0] stage5_special_result;

  always_ff @(posedge clk) begin
    stage5_significand    <= significand;
    stage5_round_up       <= round_up;
    stage5_exponent       <= stage4_exponent;
    stage5_sign           <= stage4_sign;
    stage5_special        <= stage4_special;
    stage5_special_result <= stage4_special_result;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: rounding and packing
  // ---------------------------------------------------------------------------

  logic [31:0] packed_result;

  fp32_pack pack (
    .sign        (stage5_sign),
    .exponent    (stage5_exponent),
    .significand (stage5_significand),
    .round_up    (stage5_round_up),
    .result      (packed_result)
  );

  always_ff @(posedge clk) begin
    result <= stage5_special ? stage5_special_result : packed_result;
  end

endmodule
