// -----------------------------------------------------------------------------
// vpu_reduction.sv : accumulators, lane tree and slice partial sum
// -----------------------------------------------------------------------------

module vpu_reduction #(
  parameter int LANES     = vpu_pkg::LANES,
  parameter int WORD_BITS = 32 * LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  slice_zero,

  input  logic                  issue,
  input  logic [2:0]            issue_core,
  input  logic [4:0]            issue_vd,
  input  logic [2:0]            issue_group,
  input  logic                  issue_last,
  input  logic [LANES-1:0]      issue_live,
  input  logic [WORD_BITS-1:0]  issue_vs1,
  input  logic [WORD_BITS-1:0]  issue_vs2,
  input  logic [WORD_BITS-1:0]  issue_vd_word,

  output logic                  partial_valid,
  output logic [31:0]           partial_data,
  output logic [7:0]            partial_tag,

  input  logic                  writeback_valid,
  input  logic [31:0]           writeback_data,
  input  logic [7:0]            writeback_tag,

  output logic                  write_request,
  output logic [7:0]            write_address,
  output logic [WORD_BITS-1:0]  write_data
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam int          STAGES        = vpu_pkg::ADD_STAGES;

  // Tree schedule, counting the cycle in which the last group enters the adders as 1
  localparam int STEP_PAIR_LOW  = STAGES + 2;
  localparam int STEP_PAIR_HIGH = STEP_PAIR_LOW + 1;
  localparam int STEP_LANE      = STEP_PAIR_HIGH + STAGES + 1;
  localparam int STEP_SLICE     = STEP_LANE + STAGES + 1;
  localparam int STEP_SEED      = STEP_SLICE + STAGES + 1;
  localparam int STEP_BITS      = $clog2(STEP_SEED + 1);

  // Destinations of an add
  localparam logic [2:0] TO_PARTIAL = 3'd4;

  // ---------------------------------------------------------------------------
  // Instruction state
  // ---------------------------------------------------------------------------

  logic                 first_issue;
  logic [2:0]           core;
  logic [4:0]           vd;
  logic [31:0]          seed;
  logic [WORD_BITS-1:0] old_word;

  assign first_issue = issue && (issue_group == '0);

  always_ff @(posedge clk) begin
    if (first_issue) begin
      core     <= issue_core;
      vd       <= issue_vd;
      seed     <= slice_zero ? issue_vs1[31:0] : NEGATIVE_ZERO;
      old_word <= issue_vd_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  logic                  element_valid;
  logic [1:0]            element_accumulator;
  logic                  element_fresh;
  logic                  element_first;
  logic                  element_bypass;
  logic [STAGES:1]       stage_valid;
  logic [STAGES:1][2:0]  stage_destination;
  logic                  tree_active;
  logic [STEP_BITS-1:0]  tree_count;
  logic                  step_pair_low;
  logic                  step_pair_high;
  logic                  step_lane;
  logic                  step_slice;
  logic                  step_seed;
  logic                  add_valid;
  logic [2:0]            add_destination;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid  <= 1'b0;
      stage_valid    <= '0;
      tree_active    <= 1'b0;
      tree_count     <= '0;
      step_pair_low  <= 1'b0;
      step_pair_high <= 1'b0;
      step_lane      <= 1'b0;
      step_slice     <= 1'b0;
      step_seed      <= 1'b0;
    end else begin
      element_valid <= issue;
      stage_valid   <= {stage_valid[STAGES-1:1], add_valid};

      if (issue && issue_last) begin
        tree_active <= 1'b1;
        tree_count  <= STEP_BITS'(1);
      end else if (tree_active) begin
        tree_count <= tree_count + 1'b1;
        if (tree_count == STEP_BITS'(STEP_SEED - 1)) begin
          tree_active <= 1'b0;
        end
      end

      step_pair_low  <= tree_active && (tree_count == STEP_BITS'(STEP_PAIR_LOW - 1));
      step_pair_high <= tree_active && (tree_count == STEP_BITS'(STEP_PAIR_HIGH - 1));
      step_lane      <= tree_active && (tree_count == STEP_BITS'(STEP_LANE - 1));
      step_slice     <= tree_active && (tree_count == STEP_BITS'(STEP_SLICE - 1));
      step_seed      <= tree_active && (tree_count == STEP_BITS'(STEP_SEED - 1));
    end
  end

  // Accumulator k takes groups k and k+4. The second group reads the first sum
  // straight from the adder output when it follows exactly four cycles later
  always_ff @(posedge clk) begin
    if (issue) begin
      element_accumulator <= issue_group[1:0];
      element_fresh       <= (issue_group < 3'd4);
      element_first       <= (issue_group == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_bypass <= 1'b0;
    end else begin
      element_bypass <= issue
                     && (issue_group >= 3'd4)
                     && stage_valid[STAGES-1]
                     && (stage_destination[STAGES-1] == {1'b0, issue_group[1:0]});
    end
  end

  always_comb begin
    add_valid       = element_valid || step_pair_low || step_pair_high || step_lane || step_slice || step_seed;
    add_destination = {1'b0, element_accumulator};
    if (step_pair_low || step_lane) begin
      add_destination = 3'd0;
    end
    if (step_pair_high || step_slice) begin
      add_destination = 3'd1;
    end
    if (step_seed) begin
      add_destination = TO_PARTIAL;
    end
  end

  always_ff @(posedge clk) begin
    stage_destination[1] <= add_destination;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_destination[stage] <= stage_destination[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic                         accumulator_clk;
  logic                         accumulator_enable;
  logic [LANES-1:0][31:0]       element;
  logic [LANES-1:0][3:0][31:0]  accumulator;
  logic [LANES-1:0][31:0]       sum;

  assign accumulator_enable = issue || element_valid || tree_active || (|stage_valid);

  vpu_icg accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane

    logic [31:0] registered_operand;
    logic [31:0] operand_a;
    logic [31:0] operand_b;

    // Dead elements enter as -0.0
    always_ff @(posedge accumulator_clk) begin
      if (issue) begin
        element[l] <= issue_live[l] ? issue_vs2[32*l +: 32] : NEGATIVE_ZERO;
      end
    end

    always_ff @(posedge accumulator_clk) begin
      for (int k = 0; k < 4; k++) begin
        if (element_valid && element_first) begin
          accumulator[l][k] <= NEGATIVE_ZERO;
        end else if (stage_valid[STAGES] && (stage_destination[STAGES] == 3'(k))) begin
          accumulator[l][k] <= sum[l];
        end
      end
    end

    // Registered sources first, the adder output last
    always_comb begin
      registered_operand = accumulator[l][element_accumulator];
      if (element_fresh) begin
        registered_operand = NEGATIVE_ZERO;
      end
      if (step_pair_low || step_lane) begin
        registered_operand = accumulator[l][0];
      end
      if (step_pair_high) begin
        registered_operand = accumulator[l][2];
      end
      if (step_slice) begin
        registered_operand = accumulator[l][0];
      end
      if (step_seed) begin
        registered_operand = accumulator[l][1];
      end
      operand_a = element_bypass ? sum[l] : registered_operand;
    end

    always_comb begin
      operand_b = element[l];
      if (step_pair_low || step_lane) begin
        operand_b = accumulator[l][1];
      end
      if (step_pair_high) begin
        operand_b = accumulator[l][3];
      end
      if (step_slice) begin
        if ((LANES == 2) && (l == 0)) begin
          operand_b = accumulator[LANES-1][0];
        end else begin
          operand_b = NEGATIVE_ZERO;
        end
      end
      if (step_seed) begin
        operand_b = seed;
      end
    end

    fp32_add adder (
      .clk    (clk),
      .a      (operand_a),
      .b      (operand_b),
      .result (sum[l])
    );

  end

  // ---------------------------------------------------------------------------
  // Partial and write-back
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= stage_valid[STAGES] && (stage_destination[STAGES] == TO_PARTIAL);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES] && (stage_destination[STAGES] == TO_PARTIAL)) begin
      partial_data <= sum[0];
      partial_tag  <= {core, vd};
    end
  end

  logic                  writeback_received;
  logic [31:0]           writeback_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_received <= 1'b0;
    end else begin
      writeback_received <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_value <= writeback_data;
    write_address   <= writeback_tag;
  end

  // Only element 0 changes, and only in slice 0
  assign write_request = writeback_received;

  if (LANES == 2) begin : merge_two_lanes
    assign write_data = slice_zero ? {old_word[63:32], writeback_value} : old_word;
  end else begin : merge_one_lane
    assign write_data = slice_zero ? writeback_value : old_word;
  end

endmodule
