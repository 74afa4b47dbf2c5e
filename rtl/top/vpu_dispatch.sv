// -----------------------------------------------------------------------------
// vpu_dispatch.sv : dispatch register, decoder and per-core queues
// -----------------------------------------------------------------------------

module vpu_dispatch
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   port_reset_n,
  input  logic                   scan_en,

  // Dispatch port
  input  logic                   disp_valid,
  output logic                   disp_ready,
  input  logic [79:0]            disp_data,

  // Heads, one per core
  output logic [CORES-1:0]       head_valid,
  output op_t  [CORES-1:0]       head_op,
  output logic [CORES-1:0]       head_vf,
  output logic [CORES-1:0]       head_illegal,
  output logic [CORES-1:0]       head_retire,
  output logic [CORES-1:0][2:0]  head_beats,
  output logic [CORES-1:0][4:0]  head_vd,
  output logic [CORES-1:0][4:0]  head_vs1,
  output logic [CORES-1:0][4:0]  head_vs2,
  output logic [CORES-1:0][5:0]  head_vl,
  output logic [CORES-1:0][31:0] head_scalar,
  input  logic [CORES-1:0]       head_pop,
  input  logic [CORES-1:0]       head_popped,

  // Registers named by each core's next head
  output op_t  [CORES-1:0]       check_op,
  output logic [CORES-1:0]       check_uses_vs1,
  output logic [CORES-1:0]       check_uses_vs2,
  output logic [CORES-1:0][4:0]  check_vd,
  output logic [CORES-1:0][4:0]  check_vs1,
  output logic [CORES-1:0][4:0]  check_vs2,

  // Words not yet issued, per core
  output logic [CORES-1:0]       core_busy
);

  // ---------------------------------------------------------------------------
  // Micro-op format, one queue macro word
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        uses_vs2;
    logic        uses_vs1;
    logic        retire;
    logic [2:0]  beats;
    logic        illegal;
    logic        vf;
    op_t         op;
    logic [5:0]  vl;
    logic [4:0]  vs2;
    logic [4:0]  vs1;
    logic [4:0]  vd;
    logic [31:0] scalar;
  } micro_op_t;

  localparam int QUEUE_DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------

  logic        word_valid;
  logic [79:0] word;

  logic drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else if (disp_ready) begin
      word_valid <= disp_valid;
    end else if (drain) begin
      word_valid <= 1'b0;
    end
  end

  logic word_clk;

  vpu_icg u_word_gate (
    .clk         (clk),
    .enable      (disp_ready),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= disp_data;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  micro_op_t  decoded;
  logic [2:0] word_core;

  vpu_decode u_decode (
    .word     (word),
    .core     (word_core),
    .op       (decoded.op),
    .vf       (decoded.vf),
    .illegal  (decoded.illegal),
    .retire   (decoded.retire),
    .beats    (decoded.beats),
    .uses_vs1 (decoded.uses_vs1),
    .uses_vs2 (decoded.uses_vs2),
    .vd       (decoded.vd),
    .vs1      (decoded.vs1),
    .vs2      (decoded.vs2),
    .vl       (decoded.vl),
    .scalar   (decoded.scalar)
  );

  // ---------------------------------------------------------------------------
  // Queue state per core
  // ---------------------------------------------------------------------------

  logic [CORES-1:0]      pending;
  logic [CORES-1:0][4:0] count;
  logic [CORES-1:0][4:0] count_next;
  logic [CORES-1:0][3:0] write_pointer;
  logic [CORES-1:0][3:0] read_pointer;
  logic [CORES-1:0]      space;
  logic [CORES-1:0]      space_next;
  logic [CORES-1:0]      push;
  logic [CORES-1:0]      direct;
  logic [CORES-1:0]      incoming;
  logic [CORES-1:0]      refill_grant;

  logic                  to_head;
  logic                  stuck;

  // A word goes straight to an empty head when nothing of its core is queued
  assign drain   = word_valid && space[word_core];
  assign to_head = drain && !head_valid[word_core] && !pending[word_core] && count[word_core] == '0;
  assign stuck   = word_valid && !space[word_core];

  for (genvar c = 0; c < CORES; c++) begin : g_core
    assign space[c]          = count[c] < 5'(QUEUE_DEPTH);
    assign push[c]           = drain && !to_head && word_core == 3'(c);
    assign direct[c]         = to_head && word_core == 3'(c);
    assign incoming[c]       = word_valid && word_core == 3'(c);
    assign count_next[c]     = count[c] + 5'(push[c]) - 5'(refill_grant[c]);
    assign space_next[c]     = count[c] + 5'(incoming[c]) < 5'(QUEUE_DEPTH);
    assign core_busy[c]      = incoming[c] || head_valid[c] || pending[c] || count[c] != '0;

    // A head is empty with words queued only right after it was popped, and
    // at most one head is popped per cycle, so the popped core refills.
    assign refill_grant[c]   = head_popped[c] && count[c] != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count[c]         <= '0;
        write_pointer[c] <= '0;
        read_pointer[c]  <= '0;
      end else begin
        count[c] <= count_next[c];
        if (push[c]) begin
          write_pointer[c] <= write_pointer[c] + 1'b1;
        end
        if (refill_grant[c]) begin
          read_pointer[c] <= read_pointer[c] + 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready for the next word
  // ---------------------------------------------------------------------------

  // With ready high the next word may belong to any core, so every core needs
  // room. With ready low only the word already held has to fit. The room
  // after this cycle is counted without the refill read, which only frees.
  logic ready_next;

  always_comb begin
    if (disp_ready) begin
      ready_next = &space_next;
    end else begin
      ready_next = !stuck || space_next[word_core];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      disp_ready <= 1'b0;
    end else begin
      disp_ready <= reset_n && ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue macro
  // ---------------------------------------------------------------------------

  logic        refill_valid;
  logic [2:0]  refill_core;
  logic [2:0]  popped_core;
  logic [63:0] queue_read_data;

  always_comb begin
    popped_core = '0;
    for (int c = 0; c < CORES; c++) begin
      if (head_popped[c]) begin
        popped_core = popped_core | 3'(c);
      end
    end
  end

  vpu_regfile_128x64 u_queue (
    .clk           (clk),
    .read_enable   (refill_grant != '0),
    .read_address  ({popped_core, read_pointer[popped_core]}),
    .read_data     (queue_read_data),
    .write_enable  (drain && !to_head),
    .write_address ({word_core, write_pointer[word_core]}),
    .write_data    (decoded)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= refill_grant != '0;
    end
  end

  always_ff @(posedge clk) begin
    refill_core <= popped_core;
  end

  // ---------------------------------------------------------------------------
  // Head registers
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CORES; c++) begin : g_head
    micro_op_t head;
    micro_op_t incoming_op;
    micro_op_t checked;
    logic      refill;
    logic      load;
    logic      head_clk;

    assign refill = refill_valid && refill_core == 3'(c);
    assign load   = refill || direct[c];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid[c] <= 1'b0;
        pending[c]    <= 1'b0;
      end else begin
        if (load) begin
          head_valid[c] <= 1'b1;
        end else if (head_pop[c]) begin
          head_valid[c] <= 1'b0;
        end
        if (refill_grant[c]) begin
          pending[c] <= 1'b1;
        end else if (refill) begin
          pending[c] <= 1'b0;
        end
      end
    end

    // Head gate
    vpu_icg u_head_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    assign incoming_op = refill ? micro_op_t'(queue_read_data) : decoded;

    always_ff @(posedge head_clk) begin
      head <= incoming_op;
    end

    // The scoreboard checks the word that the head holds in the next cycle. An
    // empty head offers the incoming word, whose result counts only if it loads.
    assign checked = head_valid[c] ? head : incoming_op;

    assign check_op[c]       = checked.op;
    assign check_uses_vs1[c] = checked.uses_vs1;
    assign check_uses_vs2[c] = checked.uses_vs2;
    assign check_vd[c]       = checked.vd;
    assign check_vs1[c]      = checked.vs1;
    assign check_vs2[c]      = checked.vs2;

    assign head_op[c]       = head.op;
    assign head_vf[c]       = head.vf;
    assign head_illegal[c]  = head.illegal;
    assign head_retire[c]   = head.retire;
    assign head_beats[c]    = head.beats;
    assign head_vd[c]       = head.vd;
    assign head_vs1[c]      = head.vs1;
    assign head_vs2[c]      = head.vs2;
    assign head_vl[c]       = head.vl;
    assign head_scalar[c]   = head.scalar;
  end

endmodule
