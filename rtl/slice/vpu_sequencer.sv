// -----------------------------------------------------------------------------
// vpu_sequencer.sv : expands instructions into element-group micro-ops
// -----------------------------------------------------------------------------

module vpu_sequencer #(
  parameter int LANES = vpu_pkg::LANES,
  parameter int BANKS = 8 / LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                slice_index,

  input  logic                      head_valid,
  input  logic [2:0]                head_op,
  input  logic                      head_vf,
  input  logic [2:0]                head_core,
  input  logic [4:0]                head_vd,
  input  logic [4:0]                head_vs1,
  input  logic [4:0]                head_vs2,
  input  logic [5:0]                head_vl,
  input  logic [31:0]               head_scalar,
  output logic                      head_take,

  input  logic                      reduction_written,

  output logic                      alloc_valid,
  input  logic                      alloc_ready,
  output logic [2:0]                alloc_op,
  output logic [2:0]                alloc_core,
  output logic [2:0]                alloc_group,
  output logic [LANES-1:0]          alloc_live,
  output logic                      alloc_last,
  output logic [2:0]                alloc_need,
  output logic [2:0][4:0]           alloc_register,
  output logic [2:0][BANKS-1:0]     alloc_bank,
  output logic [31:0]               alloc_scalar
);

  localparam int BANK_BITS = $clog2(BANKS);

  // ---------------------------------------------------------------------------
  // Current instruction
  // ---------------------------------------------------------------------------

  logic                  busy;
  logic [2:0]            op;
  logic                  vf;
  logic [2:0]            core;
  logic [4:0]            vd;
  logic [4:0]            vs1;
  logic [4:0]            vs2;
  logic [5:0]            vl;
  logic [31:0]           scalar;
  logic [2:0]            group;
  logic [2:0]            last_group;
  logic [2:0][BANKS-1:0] bank;
  logic                  reduction_busy;

  logic                  alloc;
  logic                  last;
  logic                  head_reduction;
  logic [2:0]            head_last_group;

  assign alloc = busy && alloc_ready;

  // A reduction waits in the queue until the previous one has written its write-back
  assign head_reduction = (head_op == vpu_pkg::OP_REDSUM);
  assign head_take      = head_valid && (!busy || (alloc && last)) && !(head_reduction && reduction_busy);

  // Every group of a beat below ceil(vl/8) is processed
  if (LANES == 2) begin : last_two_lanes
    assign head_last_group = {1'b0, 2'((head_vl - 6'd1) >> 3)};
  end else begin : last_one_lane
    assign head_last_group = {2'((head_vl - 6'd1) >> 3), 1'b1};
  end

  function automatic logic [BANKS-1:0] bank_of(input logic [4:0] register_number);
    logic [BANKS-1:0] decoded;
    decoded = '0;
    decoded[register_number[BANK_BITS-1:0]] = 1'b1;
    return decoded;
  endfunction

  function automatic logic [BANKS-1:0] next_bank(input logic [BANKS-1:0] current);
    return {current[BANKS-2:0], current[BANKS-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      reduction_busy <= 1'b0;
    end else begin
      if (head_take) begin
        busy <= 1'b1;
      end else if (alloc && last) begin
        busy <= 1'b0;
      end
      if (head_take && head_reduction) begin
        reduction_busy <= 1'b1;
      end else if (reduction_written) begin
        reduction_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      op         <= head_op;
      vf         <= head_vf;
      core       <= head_core;
      vd         <= head_vd;
      vs1        <= head_vs1;
      vs2        <= head_vs2;
      vl         <= head_vl;
      scalar     <= head_scalar;
      group      <= '0;
      last_group <= head_last_group;
      last       <= (head_last_group == '0);
      bank[0]    <= bank_of(head_vs1);
      bank[1]    <= bank_of(head_vs2);
      bank[2]    <= bank_of(head_vd);
    end else if (alloc) begin
      group <= group + 1'b1;
      last  <= (group + 1'b1 == last_group);
      for (int slot = 0; slot < 3; slot++) begin
        bank[slot] <= next_bank(bank[slot]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Micro-op of the current group
  // ---------------------------------------------------------------------------

  logic       arithmetic;
  logic       first;
  logic [5:0] element_base;

  assign arithmetic = (op == vpu_pkg::OP_ADD) || (op == vpu_pkg::OP_MUL) || (op == vpu_pkg::OP_MACC);
  assign first      = (group == '0);

  // Element of lane l in group g is g*4*LANES + slice*LANES + l
  assign element_base = 6'(group * (4 * LANES)) + 6'(slice_index * LANES);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      alloc_live[lane] = ((element_base + 6'(lane)) < vl);
    end
  end

  assign alloc_valid       = busy;
  assign alloc_op          = op;
  assign alloc_core        = core;
  assign alloc_group       = group;
  assign alloc_last        = last;
  assign alloc_need[0]     = (arithmetic && !vf) || ((op == vpu_pkg::OP_REDSUM) && first);
  assign alloc_need[1]     = arithmetic || (op == vpu_pkg::OP_REDSUM);
  assign alloc_need[2]     = arithmetic || (op == vpu_pkg::OP_LOAD) || (op == vpu_pkg::OP_STORE) || ((op == vpu_pkg::OP_REDSUM) && first);
  assign alloc_register[0] = vs1;
  assign alloc_register[1] = vs2;
  assign alloc_register[2] = vd;
  assign alloc_bank        = bank;
  assign alloc_scalar      = scalar;

endmodule
