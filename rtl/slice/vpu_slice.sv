// -----------------------------------------------------------------------------
// vpu_slice.sv : register file slice with FMA lanes
// -----------------------------------------------------------------------------

module vpu_slice #(
  parameter int LANES           = vpu_pkg::LANES,
  parameter int COLLECTOR_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  slice_index,

  input  logic        issue_valid,
  input  logic [2:0]  issue_op,
  input  logic        issue_vf,
  input  logic [2:0]  issue_core,
  input  logic [4:0]  issue_vd,
  input  logic [4:0]  issue_vs1,
  input  logic [4:0]  issue_vs2,
  input  logic [5:0]  issue_vl,
  input  logic [31:0] issue_scalar,
  output logic        issue_credit,

  input  logic        load_word_valid,
  input  logic [63:0] load_word_data,
  output logic        load_credit,

  output logic        done_valid,
  output logic [7:0]  done_tag,

  output logic        store_word_valid,
  output logic [63:0] store_word_data,
  output logic [7:0]  store_word_tag,

  output logic        partial_valid,
  output logic [31:0] partial_data,
  output logic [7:0]  partial_tag,

  input  logic        writeback_valid,
  input  logic [31:0] writeback_data,
  input  logic [7:0]  writeback_tag
);

  localparam int BANKS     = 8 / LANES;
  localparam int WORD_BITS = 32 * LANES;
  localparam int TRACK     = vpu_pkg::FMA_STAGES + 2;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and strap registers
  // ---------------------------------------------------------------------------

  logic       reset_n;
  logic [1:0] slice_number;
  logic       slice_zero;

  always_ff @(posedge clk) begin
    reset_n      <= rst_n;
    slice_number <= slice_index;
  end

  assign slice_zero = (slice_number == 2'd0);

  // ---------------------------------------------------------------------------
  // Input queue and sequencer
  // ---------------------------------------------------------------------------

  logic        head_valid;
  logic [2:0]  head_op;
  logic        head_vf;
  logic [2:0]  head_core;
  logic [4:0]  head_vd;
  logic [4:0]  head_vs1;
  logic [4:0]  head_vs2;
  logic [5:0]  head_vl;
  logic [31:0] head_scalar;
  logic        head_take;

  vpu_slice_queue queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .issue_valid  (issue_valid),
    .issue_op     (issue_op),
    .issue_vf     (issue_vf),
    .issue_core   (issue_core),
    .issue_vd     (issue_vd),
    .issue_vs1    (issue_vs1),
    .issue_vs2    (issue_vs2),
    .issue_vl     (issue_vl),
    .issue_scalar (issue_scalar),
    .issue_credit (issue_credit),
    .head_valid   (head_valid),
    .head_op      (head_op),
    .head_vf      (head_vf),
    .head_core    (head_core),
    .head_vd      (head_vd),
    .head_vs1     (head_vs1),
    .head_vs2     (head_vs2),
    .head_vl      (head_vl),
    .head_scalar  (head_scalar),
    .head_take    (head_take)
  );

  logic                  alloc_valid;
  logic                  alloc_ready;
  logic [2:0]            alloc_op;
  logic [2:0]            alloc_core;
  logic [2:0]            alloc_group;
  logic [LANES-1:0]      alloc_live;
  logic                  alloc_last;
  logic [2:0]            alloc_need;
  logic [2:0][4:0]       alloc_register;
  logic [2:0][BANKS-1:0] alloc_bank;
  logic [31:0]           alloc_scalar;
  logic                  reduction_written;

  vpu_sequencer #(
    .LANES (LANES)
  ) sequencer (
    .clk               (clk),
    .rst_n             (reset_n),
    .slice_index       (slice_number),
    .head_valid        (head_valid),
    .head_op           (head_op),
    .head_vf           (head_vf),
    .head_core         (head_core),
    .head_vd           (head_vd),
    .head_vs1          (head_vs1),
    .head_vs2          (head_vs2),
    .head_vl           (head_vl),
    .head_scalar       (head_scalar),
    .head_take         (head_take),
    .reduction_written (reduction_written),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_op          (alloc_op),
    .alloc_core        (alloc_core),
    .alloc_group       (alloc_group),
    .alloc_live        (alloc_live),
    .alloc_last        (alloc_last),
    .alloc_need        (alloc_need),
    .alloc_register    (alloc_register),
    .alloc_bank        (alloc_bank),
    .alloc_scalar      (alloc_scalar)
  );

  // ---------------------------------------------------------------------------
  // Load words
  // ---------------------------------------------------------------------------

  logic        load_available;
  logic [63:0] load_head;
  logic        load_pop;

  vpu_load_fifo load_fifo (
    .clk             (clk),
    .rst_n           (reset_n),
    .load_word_valid (load_word_valid),
    .load_word_data  (load_word_data),
    .load_credit     (load_credit),
    .head_valid_next (load_available),
    .head_data       (load_head),
    .head_pop        (load_pop)
  );

  // ---------------------------------------------------------------------------
  // Operand collector, arbiter and banks
  // ---------------------------------------------------------------------------

  logic [TRACK-1:0]                               track_valid;
  logic [TRACK-1:0][7:0]                          track_address;
  logic [TRACK-1:0][BANKS-1:0]                    track_bank;
  logic [COLLECTOR_DEPTH-1:0][2:0]                eligible;
  logic [COLLECTOR_DEPTH-1:0][2:0][BANKS-1:0]     slot_bank;
  logic [COLLECTOR_DEPTH-1:0][2:0][7:0]           slot_address;
  logic [COLLECTOR_DEPTH-1:0][COLLECTOR_DEPTH-1:0] older;
  logic [COLLECTOR_DEPTH-1:0][2:0]                grant;
  logic [BANKS-1:0]                               bank_read;
  logic [BANKS-1:0][WORD_BITS-1:0]                read_data;

  logic                                           issue;
  logic [2:0]                                     issued_op;
  logic [2:0]                                     issued_core;
  logic [2:0]                                     issued_group;
  logic [LANES-1:0]                               issued_live;
  logic                                           issued_last;
  logic [4:0]                                     issued_vd;
  logic [BANKS-1:0]                               issued_bank;
  logic [2:0][WORD_BITS-1:0]                      issued_operand;

  vpu_collector #(
    .LANES (LANES),
    .DEPTH (COLLECTOR_DEPTH),
    .TRACK (TRACK)
  ) collector (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_op       (alloc_op),
    .alloc_core     (alloc_core),
    .alloc_group    (alloc_group),
    .alloc_live     (alloc_live),
    .alloc_last     (alloc_last),
    .alloc_need     (alloc_need),
    .alloc_register (alloc_register),
    .alloc_bank     (alloc_bank),
    .alloc_scalar   (alloc_scalar),
    .track_valid    (track_valid),
    .track_address  (track_address),
    .track_bank     (track_bank),
    .eligible       (eligible),
    .slot_bank      (slot_bank),
    .slot_address   (slot_address),
    .older          (older),
    .grant          (grant),
    .bank_read      (bank_read),
    .read_data      (read_data),
    .load_available (load_available),
    .load_pop       (load_pop),
    .issue_valid    (issue),
    .issue_op       (issued_op),
    .issue_core     (issued_core),
    .issue_group    (issued_group),
    .issue_live     (issued_live),
    .issue_last     (issued_last),
    .issue_vd       (issued_vd),
    .issue_bank     (issued_bank),
    .issue_operand  (issued_operand)
  );

  logic                            lane_write;
  logic [BANKS-1:0]                lane_write_bank;
  logic [7:0]                      lane_write_address;
  logic [WORD_BITS-1:0]            lane_write_data;
  logic                            reduction_write;
  logic [BANKS-1:0]                reduction_write_bank;
  logic [7:0]                      reduction_write_address;
  logic [WORD_BITS-1:0]            reduction_write_data;
  logic [BANKS-1:0]                bank_enable;
  logic [BANKS-1:0]                bank_write;
  logic [BANKS-1:0][7:0]           bank_address;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_write_data;

  vpu_arbiter #(
    .LANES (LANES),
    .DEPTH (COLLECTOR_DEPTH)
  ) arbiter (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .eligible                (eligible),
    .slot_bank               (slot_bank),
    .slot_address            (slot_address),
    .older                   (older),
    .grant                   (grant),
    .lane_write              (lane_write),
    .lane_write_bank         (lane_write_bank),
    .lane_write_address      (lane_write_address),
    .lane_write_data         (lane_write_data),
    .reduction_write         (reduction_write),
    .reduction_write_bank    (reduction_write_bank),
    .reduction_write_address (reduction_write_address),
    .reduction_write_data    (reduction_write_data),
    .bank_enable             (bank_enable),
    .bank_write              (bank_write),
    .bank_address            (bank_address),
    .bank_write_data         (bank_write_data),
    .bank_read               (bank_read)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank

    vpu_bank #(
      .WORD_BITS (WORD_BITS)
    ) memory (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (read_data[b])
    );

  end

  // ---------------------------------------------------------------------------
  // Issue decode
  // ---------------------------------------------------------------------------

  logic lane_issue;
  logic store_issue;
  logic reduction_issue;

  assign lane_issue      = issue && ((issued_op == vpu_pkg::OP_ADD) || (issued_op == vpu_pkg::OP_MUL) || (issued_op == vpu_pkg::OP_MACC) || (issued_op == vpu_pkg::OP_LOAD));
  assign store_issue     = issue && (issued_op == vpu_pkg::OP_STORE);
  assign reduction_issue = issue && (issued_op == vpu_pkg::OP_REDSUM);

  // ---------------------------------------------------------------------------
  // FMA lanes and write buffer
  // ---------------------------------------------------------------------------

  logic                 shift_enable;
  logic [WORD_BITS-1:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : lane

    logic [31:0] load_data;

    if (LANES == 2) begin : word_half
      assign load_data = load_head[32*l +: 32];
    end else begin : group_half
      assign load_data = issued_group[0] ? load_head[63:32] : load_head[31:0];
    end

    vpu_lane fma_lane (
      .clk          (clk),
      .scan_en      (scan_en),
      .issue        (lane_issue),
      .op           (issued_op),
      .live         (issued_live[l]),
      .operand_a    (issued_operand[0][32*l +: 32]),
      .operand_b    (issued_operand[1][32*l +: 32]),
      .operand_c    (issued_operand[2][32*l +: 32]),
      .load_data    (load_data),
      .shift_enable (shift_enable),
      .result       (lane_result[32*l +: 32])
    );

  end

  logic                 reduction_request;
  logic [7:0]           reduction_address;
  logic [WORD_BITS-1:0] reduction_data;

  vpu_write_buffer #(
    .LANES (LANES),
    .TRACK (TRACK)
  ) write_buffer (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .issue                   (lane_issue),
    .issue_bank              (issued_bank),
    .issue_address           ({issued_core, issued_vd}),
    .issue_last              (issued_last),
    .lane_result             (lane_result),
    .reduction_request       (reduction_request),
    .reduction_address       (reduction_address),
    .reduction_data          (reduction_data),
    .track_valid             (track_valid),
    .track_address           (track_address),
    .track_bank              (track_bank),
    .shift_enable            (shift_enable),
    .lane_write              (lane_write),
    .lane_write_bank         (lane_write_bank),
    .lane_write_address      (lane_write_address),
    .lane_write_data         (lane_write_data),
    .reduction_write         (reduction_write),
    .reduction_write_bank    (reduction_write_bank),
    .reduction_write_address (reduction_write_address),
    .reduction_write_data    (reduction_write_data),
    .done_valid              (done_valid),
    .done_tag                (done_tag)
  );

  assign reduction_written = reduction_write;

  // ---------------------------------------------------------------------------
  // Reduction and store
  // ---------------------------------------------------------------------------

  vpu_reduction #(
    .LANES (LANES)
  ) reduction (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .slice_zero      (slice_zero),
    .issue           (reduction_issue),
    .issue_core      (issued_core),
    .issue_vd        (issued_vd),
    .issue_group     (issued_group),
    .issue_last      (issued_last),
    .issue_live      (issued_live),
    .issue_vs1       (issued_operand[0]),
    .issue_vs2       (issued_operand[1]),
    .issue_vd_word   (issued_operand[2]),
    .partial_valid   (partial_valid),
    .partial_data    (partial_data),
    .partial_tag     (partial_tag),
    .writeback_valid (writeback_valid),
    .writeback_data  (writeback_data),
    .writeback_tag   (writeback_tag),
    .write_request   (reduction_request),
    .write_address   (reduction_address),
    .write_data      (reduction_data)
  );

  vpu_store_out #(
    .LANES (LANES)
  ) store_out (
    .clk              (clk),
    .rst_n            (reset_n),
    .issue            (store_issue),
    .issue_group      (issued_group),
    .issue_tag        ({issued_core, issued_vd}),
    .issue_word       (issued_operand[2]),
    .store_word_valid (store_word_valid),
    .store_word_data  (store_word_data),
    .store_word_tag   (store_word_tag)
  );

endmodule
