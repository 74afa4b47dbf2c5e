// -----------------------------------------------------------------------------
// vpu_issue.sv : round-robin issue, credits and slice broadcast
// -----------------------------------------------------------------------------

module vpu_issue
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // Heads
  input  logic [CORES-1:0]       head_valid,
  input  op_t  [CORES-1:0]       head_op,
  input  logic [CORES-1:0]       head_vf,
  input  logic [CORES-1:0]       head_illegal,
  input  logic [CORES-1:0]       head_retire,
  input  logic [CORES-1:0][2:0]  head_beats,
  input  logic [CORES-1:0][4:0]  head_vd,
  input  logic [CORES-1:0][4:0]  head_vs1,
  input  logic [CORES-1:0][4:0]  head_vs2,
  input  logic [CORES-1:0][5:0]  head_vl,
  input  logic [CORES-1:0][31:0] head_scalar,
  output logic [CORES-1:0]       head_pop,

  // Issue conditions
  input  logic [CORES-1:0]       core_enable,
  input  logic [CORES-1:0]       clear,
  input  logic [CORES-1:0][3:0]  staged,
  input  logic                   job_space,

  // Credit returns
  input  logic                   issue_credit,
  input  logic                   load_credit,
  input  logic                   store_credit,

  // Issue register, broadcast to the slices
  output logic                   issue_valid,
  output op_t                    issue_op,
  output logic                   issue_vf,
  output logic [2:0]             issue_core,
  output logic [4:0]             issue_vd,
  output logic [4:0]             issue_vs1,
  output logic [4:0]             issue_vs2,
  output logic [5:0]             issue_vl,
  output logic [31:0]            issue_scalar,

  // Granted core, not yet in the issue register
  output logic [CORES-1:0]       granted,

  // Writer for the scoreboard
  output logic                   update_valid,
  output logic [2:0]             update_core,
  output logic [4:0]             update_vd,
  output logic                   update_reduction,

  // Load job for the staging
  output logic                   job_valid,
  output logic [2:0]             job_core,
  output logic [2:0]             job_beats,
  output logic                   job_discard,

  // Counter events
  output logic [CORES-1:0]       stall_event,
  output logic [CORES-1:0]       illegal_event
);

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // An instruction in the grant register has not taken its credits yet. It
  // needs one more issue credit, and no second load or store issues behind it.
  logic [2:0] issue_credits;
  logic [3:0] load_credits;
  logic [3:0] store_credits;
  logic       pending_slice;
  logic       pending_load;
  logic       pending_store;
  logic       issue_ok;

  assign issue_ok = pending_slice ? issue_credits >= 3'd2 : issue_credits != '0;

  // ---------------------------------------------------------------------------
  // Store reservation
  // ---------------------------------------------------------------------------

  // A store that the round robin finds short of store credits reserves the
  // staging. Other stores then wait until it issues, so returning credits
  // collect for it instead of going to smaller stores.
  logic             reserve_valid;
  logic [2:0]       reserve_core;
  logic [CORES-1:0] starved;
  logic [CORES-1:0] reserve_grant;
  logic [2:0]       reserve_grant_core;

  // Load reservation
  // A load whose beats are staged but which finds too few load credits
  // reserves the slices' load FIFOs the same way, so one-beat loads of other
  // cores cannot keep a four-beat load waiting.
  logic             load_reserve_valid;
  logic [2:0]       load_reserve_core;
  logic [CORES-1:0] load_starved;
  logic [CORES-1:0] load_reserve_grant;
  logic [2:0]       load_reserve_grant_core;

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  logic [CORES-1:0] present;
  logic [CORES-1:0] eligible;
  logic [CORES-1:0] grant;
  logic [CORES-1:0] to_slice;
  logic [CORES-1:0] to_load;
  logic [CORES-1:0] to_store;

  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic beats_staged;
    logic is_load;
    logic is_store;
    logic load_ok;
    logic store_ok;
    logic slice_ok;
    logic retire_ok;

    assign present[c]   = head_valid[c] && core_enable[c];
    assign beats_staged = staged[c] >= 4'(head_beats[c]);
    assign is_load      = head_op[c] == OP_LOAD;
    assign is_store     = head_op[c] == OP_STORE;

    assign load_ok  = !is_load || (!pending_load && beats_staged && job_space && load_credits >= 4'(head_beats[c])
                                   && (!load_reserve_valid || load_reserve_core == 3'(c)));
    assign store_ok = !is_store || (!pending_store && store_credits >= 4'(head_beats[c]) && (!reserve_valid || reserve_core == 3'(c)));
    assign slice_ok = issue_ok && clear[c] && load_ok && store_ok;

    // Retired at issue, an illegal load first drains its beats
    assign retire_ok = head_beats[c] == '0 || (beats_staged && job_space);

    assign eligible[c] = present[c] && (head_retire[c] ? retire_ok : slice_ok);
    assign starved[c]  = present[c] && !head_retire[c] && is_store && store_credits < 4'(head_beats[c]);
    assign load_starved[c] = present[c] && !head_retire[c] && is_load && beats_staged && load_credits < 4'(head_beats[c]);
    assign to_slice[c] = !head_retire[c];
    assign to_load[c]  = !head_retire[c] && is_load;
    assign to_store[c] = !head_retire[c] && is_store;
  end

  vpu_round_robin #(
    .WIDTH (CORES)
  ) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (eligible),
    .grant   (grant)
  );

  vpu_round_robin #(
    .WIDTH (CORES)
  ) u_reserve_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (reserve_valid ? '0 : starved),
    .grant   (reserve_grant)
  );

  always_comb begin
    reserve_grant_core = '0;
    for (int c = 0; c < CORES; c++) begin
      if (reserve_grant[c]) begin
        reserve_grant_core = reserve_grant_core | 3'(c);
      end
    end
  end

  vpu_round_robin #(
    .WIDTH (CORES)
  ) u_load_reserve_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (load_reserve_valid ? '0 : load_starved),
    .grant   (load_reserve_grant)
  );

  always_comb begin
    load_reserve_grant_core = '0;
    for (int c = 0; c < CORES; c++) begin
      if (load_reserve_grant[c]) begin
        load_reserve_grant_core = load_reserve_grant_core | 3'(c);
      end
    end
  end

  assign head_pop = grant;

  // ---------------------------------------------------------------------------
  // Grant register
  // ---------------------------------------------------------------------------

  // The granted head is read one cycle after the grant. Its core cannot load a
  // new head before the next edge, so the head register still holds it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted       <= '0;
      pending_slice <= 1'b0;
      pending_load  <= 1'b0;
      pending_store <= 1'b0;
    end else begin
      granted       <= grant;
      pending_slice <= (grant & to_slice) != '0;
      pending_load  <= (grant & to_load) != '0;
      pending_store <= (grant & to_store) != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Selected head
  // ---------------------------------------------------------------------------

  logic        any_granted;
  op_t         pick_op;
  logic        pick_vf;
  logic        pick_illegal;
  logic        pick_retire;
  logic [2:0]  pick_beats;
  logic [2:0]  pick_core;
  logic [4:0]  pick_vd;
  logic [4:0]  pick_vs1;
  logic [4:0]  pick_vs2;
  logic [5:0]  pick_vl;
  logic [31:0] pick_scalar;

  assign any_granted = granted != '0;

  always_comb begin
    pick_op      = op_t'(3'd0);
    pick_vf      = 1'b0;
    pick_illegal = 1'b0;
    pick_retire  = 1'b0;
    pick_beats   = '0;
    pick_core    = '0;
    pick_vd      = '0;
    pick_vs1     = '0;
    pick_vs2     = '0;
    pick_vl      = '0;
    pick_scalar  = '0;
    for (int c = 0; c < CORES; c++) begin
      if (granted[c]) begin
        pick_op      = op_t'(pick_op | head_op[c]);
        pick_vf      = pick_vf | head_vf[c];
        pick_illegal = pick_illegal | head_illegal[c];
        pick_retire  = pick_retire | head_retire[c];
        pick_beats   = pick_beats | head_beats[c];
        pick_core    = pick_core | 3'(c);
        pick_vd      = pick_vd | head_vd[c];
        pick_vs1     = pick_vs1 | head_vs1[c];
        pick_vs2     = pick_vs2 | head_vs2[c];
        pick_vl      = pick_vl | head_vl[c];
        pick_scalar  = pick_scalar | head_scalar[c];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit counters
  // ---------------------------------------------------------------------------

  logic       slice_issue;
  logic [3:0] load_taken;
  logic [3:0] store_taken;

  assign slice_issue = any_granted && !pick_retire;
  assign load_taken  = slice_issue && pick_op == OP_LOAD ? 4'(pick_beats) : 4'd0;
  assign store_taken = slice_issue && pick_op == OP_STORE ? 4'(pick_beats) : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_credits <= 3'(SLICE_QUEUE);
      load_credits  <= 4'(LOAD_WORDS);
      store_credits <= 4'(STORE_BEATS);
    end else begin
      issue_credits <= issue_credits - 3'(slice_issue) + 3'(issue_credit);
      load_credits  <= load_credits - load_taken + 4'(load_credit);
      store_credits <= store_credits - store_taken + 4'(store_credit);
    end
  end

  // ---------------------------------------------------------------------------
  // Reservation register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserve_valid <= 1'b0;
      reserve_core  <= '0;
    end else if (reserve_valid) begin
      if (granted[reserve_core] || !core_enable[reserve_core]) begin
        reserve_valid <= 1'b0;
      end
    end else if (reserve_grant != '0) begin
      reserve_valid <= 1'b1;
      reserve_core  <= reserve_grant_core;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_reserve_valid <= 1'b0;
      load_reserve_core  <= '0;
    end else if (load_reserve_valid) begin
      if (granted[load_reserve_core] || !core_enable[load_reserve_core]) begin
        load_reserve_valid <= 1'b0;
      end
    end else if (load_reserve_grant != '0) begin
      load_reserve_valid <= 1'b1;
      load_reserve_core  <= load_reserve_grant_core;
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard update and load job
  // ---------------------------------------------------------------------------

  assign update_valid     = slice_issue && pick_op != OP_STORE;
  assign update_core      = pick_core;
  assign update_vd        = pick_vd;
  assign update_reduction = pick_op == OP_REDSUM;

  assign job_valid   = any_granted && pick_beats != '0 && (pick_retire || pick_op == OP_LOAD);
  assign job_core    = pick_core;
  assign job_beats   = pick_beats;
  assign job_discard = pick_retire;

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= slice_issue;
    end
  end

  logic issue_clk;

  vpu_icg u_issue_gate (
    .clk         (clk),
    .enable      (slice_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_op     <= pick_op;
    issue_vf     <= pick_vf;
    issue_core   <= pick_core;
    issue_vd     <= pick_vd;
    issue_vs1    <= pick_vs1;
    issue_vs2    <= pick_vs2;
    issue_vl     <= pick_vl;
    issue_scalar <= pick_scalar;
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall_event   <= '0;
      illegal_event <= '0;
    end else begin
      stall_event   <= present & ~grant;
      illegal_event <= granted & head_illegal;
    end
  end

endmodule
