// -----------------------------------------------------------------------------
// vpu_reduce.sv : sum of the four slice partials
// -----------------------------------------------------------------------------

module vpu_reduce
  import vpu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     port_reset_n,
  input  logic                     scan_en,

  // Partials of the four slices, in lockstep
  input  logic                     partial_valid,
  input  logic [SLICES-1:0][31:0]  partial_data,
  input  logic [7:0]               partial_tag,

  // Result port
  output logic                     result_valid,
  output logic [31:0]              result_data,
  output logic [7:0]               result_tag,

  // Write-back to the slices
  output logic                     writeback_valid,
  output logic [31:0]              writeback_data,
  output logic [7:0]               writeback_tag
);

  // Steps of one reduction, counted from the cycle after the partials arrive
  localparam int STEP_SECOND = 1;
  localparam int STEP_LEFT   = 1 + ADD_STAGES;
  localparam int STEP_FINAL  = 2 + ADD_STAGES;
  localparam int STEP_RESULT = 3 + 2 * ADD_STAGES;

  // ---------------------------------------------------------------------------
  // Partial registers
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][31:0] partial;
  logic [7:0]              tag;
  logic                    start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start <= 1'b0;
    end else begin
      start <= partial_valid;
    end
  end

  logic partial_clk;

  vpu_icg u_partial_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_data;
    tag     <= partial_tag;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic       busy;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 4'd1;
    end else if (busy) begin
      if (step == 4'(STEP_RESULT)) begin
        busy <= 1'b0;
      end
      step <= step + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Adder and its operand registers
  // ---------------------------------------------------------------------------

  // (P0 + P1) and (P2 + P3) enter back to back, then their sum
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] sum;
  logic [31:0] left_sum;
  logic        second;
  logic        final_pair;
  logic        keep_left;
  logic        operand_clk;
  logic        left_clk;

  assign second     = busy && step == 4'(STEP_SECOND);
  assign final_pair = busy && step == 4'(STEP_FINAL);
  assign keep_left  = busy && step == 4'(STEP_LEFT);

  vpu_icg u_operand_gate (
    .clk         (clk),
    .enable      (start || second || final_pair),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (final_pair) begin
      operand_a <= left_sum;
      operand_b <= sum;
    end else if (second) begin
      operand_a <= partial[2];
      operand_b <= partial[3];
    end else begin
      operand_a <= partial[0];
      operand_b <= partial[1];
    end
  end

  vpu_icg u_left_gate (
    .clk         (clk),
    .enable      (keep_left),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_sum <= sum;
  end

  fp32_add u_adder (
    .clk    (clk),
    .a      (operand_a),
    .b      (operand_b),
    .result (sum)
  );

  // ---------------------------------------------------------------------------
  // Result and write-back registers
  // ---------------------------------------------------------------------------

  logic finish;

  assign finish = busy && step == 4'(STEP_RESULT);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= reset_n && finish;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= finish;
    end
  end

  logic result_clk;

  vpu_icg u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data    <= sum;
    result_tag     <= tag;
    writeback_data <= sum;
    writeback_tag  <= tag;
  end

endmodule
