// -----------------------------------------------------------------------------
// vpu.sv : vector FMA pool top level
// -----------------------------------------------------------------------------

module vpu
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Dispatch
  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [79:0]  disp_data,

  // Load data
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [255:0] load_data,
  input  logic [7:0]   load_tag,

  // Store data
  output logic         store_valid,
  input  logic         store_ready,
  output logic [255:0] store_data,
  output logic [7:0]   store_tag,

  // Reduction result
  output logic         result_valid,
  output logic [31:0]  result_data,
  output logic [7:0]   result_tag,

  // Control
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------

  // Port-facing valid and ready registers take rst_n directly, everything else
  // this copy, so that no handshake completes while the logic behind it resets.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Dispatch and queues
  // ---------------------------------------------------------------------------

  logic [CORES-1:0]       head_valid;
  op_t  [CORES-1:0]       head_op;
  logic [CORES-1:0]       head_vf;
  logic [CORES-1:0]       head_illegal;
  logic [CORES-1:0]       head_retire;
  logic [CORES-1:0][2:0]  head_beats;
  logic [CORES-1:0][4:0]  head_vd;
  logic [CORES-1:0][4:0]  head_vs1;
  logic [CORES-1:0][4:0]  head_vs2;
  logic [CORES-1:0][5:0]  head_vl;
  logic [CORES-1:0][31:0] head_scalar;
  logic [CORES-1:0]       head_pop;
  logic [CORES-1:0]       granted;
  logic [CORES-1:0]       queue_busy;
  op_t  [CORES-1:0]       check_op;
  logic [CORES-1:0]       check_uses_vs1;
  logic [CORES-1:0]       check_uses_vs2;
  logic [CORES-1:0][4:0]  check_vd;
  logic [CORES-1:0][4:0]  check_vs1;
  logic [CORES-1:0][4:0]  check_vs2;

  vpu_dispatch u_dispatch (
    .clk            (clk),
    .reset_n        (reset_n),
    .port_reset_n   (rst_n),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_data      (disp_data),
    .head_valid     (head_valid),
    .head_op        (head_op),
    .head_vf        (head_vf),
    .head_illegal   (head_illegal),
    .head_retire    (head_retire),
    .head_beats     (head_beats),
    .head_vd        (head_vd),
    .head_vs1       (head_vs1),
    .head_vs2       (head_vs2),
    .head_vl        (head_vl),
    .head_scalar    (head_scalar),
    .head_pop       (head_pop),
    .head_popped    (granted),
    .check_op       (check_op),
    .check_uses_vs1 (check_uses_vs1),
    .check_uses_vs2 (check_uses_vs2),
    .check_vd       (check_vd),
    .check_vs1      (check_vs1),
    .check_vs2      (check_vs2),
    .core_busy      (queue_busy)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [CORES-1:0]       core_enable;
  logic [CORES-1:0]       clear;
  logic [CORES-1:0][3:0]  staged;
  logic                   job_space;
  logic                   store_credit;

  logic                   issue_valid;
  op_t                    issue_op;
  logic                   issue_vf;
  logic [2:0]             issue_core;
  logic [4:0]             issue_vd;
  logic [4:0]             issue_vs1;
  logic [4:0]             issue_vs2;
  logic [5:0]             issue_vl;
  logic [31:0]            issue_scalar;

  logic                   update_valid;
  logic [2:0]             update_core;
  logic [4:0]             update_vd;
  logic                   update_reduction;
  logic                   job_valid;
  logic [2:0]             job_core;
  logic [2:0]             job_beats;
  logic                   job_discard;
  logic [CORES-1:0]       stall_event;
  logic [CORES-1:0]       illegal_event;

  // Slice outputs
  logic [SLICES-1:0]       slice_issue_credit;
  logic [SLICES-1:0]       slice_load_credit;
  logic [SLICES-1:0]       slice_done_valid;
  logic [SLICES-1:0][7:0]  slice_done_tag;
  logic [SLICES-1:0]       slice_store_valid;
  logic [SLICES-1:0][63:0] slice_store_data;
  logic [SLICES-1:0][7:0]  slice_store_tag;
  logic [SLICES-1:0]       slice_partial_valid;
  logic [SLICES-1:0][31:0] slice_partial_data;
  logic [SLICES-1:0][7:0]  slice_partial_tag;

  vpu_issue u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_op          (head_op),
    .head_vf          (head_vf),
    .head_illegal     (head_illegal),
    .head_retire      (head_retire),
    .head_beats       (head_beats),
    .head_vd          (head_vd),
    .head_vs1         (head_vs1),
    .head_vs2         (head_vs2),
    .head_vl          (head_vl),
    .head_scalar      (head_scalar),
    .head_pop         (head_pop),
    .core_enable      (core_enable),
    .clear            (clear),
    .staged           (staged),
    .job_space        (job_space),
    .issue_credit     (&slice_issue_credit),
    .load_credit      (&slice_load_credit),
    .store_credit     (store_credit),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_vf         (issue_vf),
    .issue_core       (issue_core),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (issue_vs2),
    .issue_vl         (issue_vl),
    .issue_scalar     (issue_scalar),
    .granted          (granted),
    .update_valid     (update_valid),
    .update_core      (update_core),
    .update_vd        (update_vd),
    .update_reduction (update_reduction),
    .job_valid        (job_valid),
    .job_core         (job_core),
    .job_beats        (job_beats),
    .job_discard      (job_discard),
    .stall_event      (stall_event),
    .illegal_event    (illegal_event)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // The slices return a token in the same cycle, registered here once
  logic             token_valid;
  logic [7:0]       token_tag;
  logic [CORES-1:0] row_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= &slice_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    token_tag <= slice_done_tag[0];
  end

  // Lockstep checks: only slice 0's tags are used, so every slice must agree.
  // They are armed once reset_n has been low at a clock edge: before that the
  // slices' registers hold whatever state they started in (gate-level runs
  // start from random and all-ones states). Simulation only.
`ifndef SYNTHESIS
  logic lockstep_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) lockstep_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_n && lockstep_armed) begin
      assert (slice_done_valid == '0 || slice_done_valid == '1);
      assert (slice_done_valid == '0 || slice_done_tag == {SLICES{slice_done_tag[0]}});
    end
  end
`endif

  vpu_scoreboard u_scoreboard (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .check_op         (check_op),
    .check_uses_vs1   (check_uses_vs1),
    .check_uses_vs2   (check_uses_vs2),
    .check_vd         (check_vd),
    .check_vs1        (check_vs1),
    .check_vs2        (check_vs2),
    .clear            (clear),
    .update_valid     (update_valid),
    .update_core      (update_core),
    .update_vd        (update_vd),
    .update_reduction (update_reduction),
    .token_valid      (token_valid),
    .token_core       (token_tag[7:5]),
    .token_vd         (token_tag[4:0]),
    .row_busy         (row_busy)
  );

  // ---------------------------------------------------------------------------
  // Load staging
  // ---------------------------------------------------------------------------

  logic                    load_word_valid;
  logic [SLICES-1:0][63:0] load_word_data;

  vpu_load_staging u_load_staging (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_reset_n    (rst_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .load_tag        (load_tag),
    .staged          (staged),
    .job_valid       (job_valid),
    .job_core        (job_core),
    .job_beats       (job_beats),
    .job_discard     (job_discard),
    .job_space       (job_space),
    .load_word_valid (load_word_valid),
    .load_word_data  (load_word_data)
  );

  // ---------------------------------------------------------------------------
  // Store staging
  // ---------------------------------------------------------------------------

  logic [STORE_BEATS-1:0]  store_write_entry;
  logic [STORE_BEATS-1:0]  store_read_entry;
  logic                    store_advance;
  logic                    store_direct;
  logic [SLICES-1:0][63:0] store_word;
  logic [CORES-1:0]        store_busy;

  vpu_store_control u_store_control (
    .clk          (clk),
    .reset_n      (reset_n),
    .port_reset_n (rst_n),
    .word_valid   (&slice_store_valid),
    .word_tag     (slice_store_tag[0]),
    .write_entry  (store_write_entry),
    .read_entry   (store_read_entry),
    .advance      (store_advance),
    .direct       (store_direct),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_tag    (store_tag),
    .store_credit (store_credit),
    .issue_store  (issue_valid && issue_op == OP_STORE),
    .issue_core   (issue_core),
    .issue_vl     (issue_vl),
    .core_busy    (store_busy)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_store
    vpu_store_buffer u_store_buffer (
      .clk         (clk),
      .scan_en     (scan_en),
      .write_entry (store_write_entry),
      .word        (slice_store_data[s]),
      .advance     (store_advance),
      .direct      (store_direct),
      .read_entry  (store_read_entry),
      .out_word    (store_word[s])
    );

    // Beat word placement on the store port
    if (LANES == 2) begin : g_two_lanes
      assign store_data[64*s +: 64] = store_word[s];
    end else begin : g_one_lane
      assign store_data[32*s +: 32]     = store_word[s][31:0];
      assign store_data[32*(s+4) +: 32] = store_word[s][63:32];
    end
  end

  // ---------------------------------------------------------------------------
  // Reduction
  // ---------------------------------------------------------------------------

  logic        writeback_valid;
  logic [31:0] writeback_data;
  logic [7:0]  writeback_tag;

  vpu_reduce u_reduce (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_reset_n    (rst_n),
    .scan_en         (scan_en),
    .partial_valid   (&slice_partial_valid),
    .partial_data    (slice_partial_data),
    .partial_tag     (slice_partial_tag[0]),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_tag      (result_tag),
    .writeback_valid (writeback_valid),
    .writeback_data  (writeback_data),
    .writeback_tag   (writeback_tag)
  );

  // ---------------------------------------------------------------------------
  // Status and APB registers
  // ---------------------------------------------------------------------------

  logic [CORES-1:0] apb_core_enable;
  logic [CORES-1:0] core_busy;
  logic [CORES-1:0] issue_busy;
  logic             read_request;
  logic [4:0]       read_select;
  logic             read_acknowledge;
  logic [31:0]      read_hold;
  logic             apb_reset_n;

  for (genvar c = 0; c < CORES; c++) begin : g_busy
    assign issue_busy[c] = granted[c] || (issue_valid && issue_core == 3'(c));
  end

  assign core_busy = queue_busy | issue_busy | row_busy | store_busy;

  vpu_status u_status (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .stall_event      (stall_event),
    .illegal_event    (illegal_event),
    .core_busy        (core_busy),
    .apb_core_enable  (apb_core_enable),
    .core_enable      (core_enable),
    .apb_reset_n      (apb_reset_n),
    .read_request     (read_request),
    .read_select      (read_select),
    .read_acknowledge (read_acknowledge),
    .read_hold        (read_hold)
  );

  vpu_apb u_apb (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_enable      (apb_core_enable),
    .read_request     (read_request),
    .read_select      (read_select),
    .read_acknowledge (read_acknowledge),
    .read_hold        (read_hold),
    .clk_reset_n      (reset_n),
    .apb_reset_n      (apb_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Slices, west to east
  // ---------------------------------------------------------------------------

  vpu_slice u_slice0 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (),
    .slice_index      (2'd0),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_vf         (issue_vf),
    .issue_core       (issue_core),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (issue_vs2),
    .issue_vl         (issue_vl),
    .issue_scalar     (issue_scalar),
    .issue_credit     (slice_issue_credit[0]),
    .load_word_valid  (load_word_valid),
    .load_word_data   (load_word_data[0]),
    .load_credit      (slice_load_credit[0]),
    .done_valid       (slice_done_valid[0]),
    .done_tag         (slice_done_tag[0]),
    .store_word_valid (slice_store_valid[0]),
    .store_word_data  (slice_store_data[0]),
    .store_word_tag   (slice_store_tag[0]),
    .partial_valid    (slice_partial_valid[0]),
    .partial_data     (slice_partial_data[0]),
    .partial_tag      (slice_partial_tag[0]),
    .writeback_valid  (writeback_valid),
    .writeback_data   (writeback_data),
    .writeback_tag    (writeback_tag)
  );

  vpu_slice u_slice1 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (),
    .slice_index      (2'd1),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_vf         (issue_vf),
    .issue_core       (issue_core),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (issue_vs2),
    .issue_vl         (issue_vl),
    .issue_scalar     (issue_scalar),
    .issue_credit     (slice_issue_credit[1]),
    .load_word_valid  (load_word_valid),
    .load_word_data   (load_word_data[1]),
    .load_credit      (slice_load_credit[1]),
    .done_valid       (slice_done_valid[1]),
    .done_tag         (slice_done_tag[1]),
    .store_word_valid (slice_store_valid[1]),
    .store_word_data  (slice_store_data[1]),
    .store_word_tag   (slice_store_tag[1]),
    .partial_valid    (slice_partial_valid[1]),
    .partial_data     (slice_partial_data[1]),
    .partial_tag      (slice_partial_tag[1]),
    .writeback_valid  (writeback_valid),
    .writeback_data   (writeback_data),
    .writeback_tag    (writeback_tag)
  );

  vpu_slice u_slice2 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (),
    .slice_index      (2'd2),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_vf         (issue_vf),
    .issue_core       (issue_core),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (issue_vs2),
    .issue_vl         (issue_vl),
    .issue_scalar     (issue_scalar),
    .issue_credit     (slice_issue_credit[2]),
    .load_word_valid  (load_word_valid),
    .load_word_data   (load_word_data[2]),
    .load_credit      (slice_load_credit[2]),
    .done_valid       (slice_done_valid[2]),
    .done_tag         (slice_done_tag[2]),
    .store_word_valid (slice_store_valid[2]),
    .store_word_data  (slice_store_data[2]),
    .store_word_tag   (slice_store_tag[2]),
    .partial_valid    (slice_partial_valid[2]),
    .partial_data     (slice_partial_data[2]),
    .partial_tag      (slice_partial_tag[2]),
    .writeback_valid  (writeback_valid),
    .writeback_data   (writeback_data),
    .writeback_tag    (writeback_tag)
  );

  vpu_slice u_slice3 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (),
    .slice_index      (2'd3),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_vf         (issue_vf),
    .issue_core       (issue_core),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (issue_vs2),
    .issue_vl         (issue_vl),
    .issue_scalar     (issue_scalar),
    .issue_credit     (slice_issue_credit[3]),
    .load_word_valid  (load_word_valid),
    .load_word_data   (load_word_data[3]),
    .load_credit      (slice_load_credit[3]),
    .done_valid       (slice_done_valid[3]),
    .done_tag         (slice_done_tag[3]),
    .store_word_valid (slice_store_valid[3]),
    .store_word_data  (slice_store_data[3]),
    .store_word_tag   (slice_store_tag[3]),
    .partial_valid    (slice_partial_valid[3]),
    .partial_data     (slice_partial_data[3]),
    .partial_tag      (slice_partial_tag[3]),
    .writeback_valid  (writeback_valid),
    .writeback_data   (writeback_data),
    .writeback_tag    (writeback_tag)
  );

endmodule
