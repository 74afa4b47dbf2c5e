// -----------------------------------------------------------------------------
// vpu_collector.sv : operand collector with chaining interlocks
// -----------------------------------------------------------------------------

module vpu_collector #(
  parameter int LANES     = vpu_pkg::LANES,
  parameter int DEPTH     = 8,
  parameter int BANKS     = 8 / LANES,
  parameter int WORD_BITS = 32 * LANES,
  parameter int TRACK     = vpu_pkg::FMA_STAGES + 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   alloc_valid,
  output logic                                   alloc_ready,
  input  logic [2:0]                             alloc_op,
  input  logic [2:0]                             alloc_core,
  input  logic [2:0]                             alloc_group,
  input  logic [LANES-1:0]                       alloc_live,
  input  logic                                   alloc_last,
  input  logic [2:0]                             alloc_need,
  input  logic [2:0][4:0]                        alloc_register,
  input  logic [2:0][BANKS-1:0]                  alloc_bank,
  input  logic [31:0]                            alloc_scalar,

  input  logic [TRACK-1:0]                       track_valid,
  input  logic [TRACK-1:0][7:0]                  track_address,
  input  logic [TRACK-1:0][BANKS-1:0]            track_bank,

  output logic [DEPTH-1:0][2:0]                  eligible,
  output logic [DEPTH-1:0][2:0][BANKS-1:0]       slot_bank,
  output logic [DEPTH-1:0][2:0][7:0]             slot_address,
  output logic [DEPTH-1:0][DEPTH-1:0]            older,
  input  logic [DEPTH-1:0][2:0]                  grant,

  input  logic [BANKS-1:0]                       bank_read,
  input  logic [BANKS-1:0][WORD_BITS-1:0]        read_data,

  input  logic                                   load_available,
  output logic                                   load_pop,

  output logic                                   issue_valid,
  output logic [2:0]                             issue_op,
  output logic [2:0]                             issue_core,
  output logic [2:0]                             issue_group,
  output logic [LANES-1:0]                       issue_live,
  output logic                                   issue_last,
  output logic [4:0]                             issue_vd,
  output logic [BANKS-1:0]                       issue_bank,
  output logic [2:0][WORD_BITS-1:0]              issue_operand
);

  localparam int COUNT_BITS = $clog2(TRACK + 1);

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0]                       valid;
  logic [DEPTH-1:0][2:0]                  op;
  logic [DEPTH-1:0][2:0]                  core;
  logic [DEPTH-1:0][2:0]                  group;
  logic [DEPTH-1:0][LANES-1:0]            live;
  logic [DEPTH-1:0]                       last;
  logic [DEPTH-1:0]                       writes;
  logic [DEPTH-1:0]                       is_load;
  logic [DEPTH-1:0]                       pops_load;
  logic [4:0]                             register_number [DEPTH][3];
  logic [BANKS-1:0]                       bank            [DEPTH][3];
  logic [DEPTH-1:0][2:0]                  pending;
  logic [DEPTH-1:0][2:0]                  granted;
  logic [DEPTH-1:0][2:0]                  arrived;
  logic [DEPTH-1:0]                       wait_mask       [DEPTH][3];
  logic [COUNT_BITS-1:0]                  wait_count      [DEPTH][3];
  logic [DEPTH-1:0]                       head;
  logic [DEPTH-1:0]                       tail;
  logic [WORD_BITS-1:0]                   operand         [DEPTH][3];
  logic [BANKS-1:0][WORD_BITS-1:0]        bank_data;
  logic [DEPTH-1:0]                       age             [DEPTH];

  // ---------------------------------------------------------------------------
  // Issue of the oldest entry
  // ---------------------------------------------------------------------------

  logic             issue_fire;
  logic [DEPTH-1:0] issue_onehot;
  logic [DEPTH-1:0] issue_ready;
  logic [DEPTH-1:0] head_next;

  // Entries leave in order, so older writes always reach the banks first. The
  // issue decision is registered a cycle ahead because it fans out to every
  // consumer of the group.
  assign issue_onehot = head & {DEPTH{issue_fire}};
  assign head_next    = issue_fire ? {head[DEPTH-2:0], head[DEPTH-1]} : head;

  // ---------------------------------------------------------------------------
  // Allocation and read-after-write search
  // ---------------------------------------------------------------------------

  logic                                  alloc;
  logic [DEPTH-1:0]                      alloc_here;
  logic                                  alloc_writes;
  logic [DEPTH-1:0]                      entry_match    [3];
  logic [DEPTH-1:0]                      wait_initial   [3];
  logic [2:0]                            issue_match;
  logic [TRACK-1:0]                      track_match    [3];
  logic [TRACK-1:0]                      track_youngest [3];
  logic [COUNT_BITS-1:0]                 count_initial  [3];
  logic [2:0]                            eligible_initial;
  logic                                  issue_next;
  logic [DEPTH-1:0]                      valid_next;
  logic [DEPTH-1:0]                      tail_next;

  assign alloc        = alloc_valid && alloc_ready;
  assign alloc_here   = tail & {DEPTH{alloc}};
  assign alloc_writes = (alloc_op == vpu_pkg::OP_ADD) || (alloc_op == vpu_pkg::OP_MUL) || (alloc_op == vpu_pkg::OP_MACC) || (alloc_op == vpu_pkg::OP_LOAD);

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      issue_ready[entry] = valid[entry] && !issue_onehot[entry] && (pending[entry] == '0);
    end
  end

  assign issue_next = |(head_next & issue_ready & ~(is_load & {DEPTH{!load_available}}));
  assign valid_next = (valid | alloc_here) & ~issue_onehot;
  assign tail_next  = alloc ? {tail[DEPTH-2:0], tail[DEPTH-1]} : tail;

  // The next tail entry is free, or leaves in the cycle it is allocated again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_fire  <= 1'b0;
      alloc_ready <= 1'b1;
    end else begin
      issue_fire  <= issue_next;
      alloc_ready <= |(tail_next & (~valid_next | (head_next & {DEPTH{issue_next}})));
    end
  end

  // A new read waits for every older write to its word. Writers still in the
  // collector are held in a mask, issued ones as the cycles left to their write
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_match[slot][entry] = valid[entry]
                                && writes[entry]
                                && (core[entry] == alloc_core)
                                && (register_number[entry][2] == alloc_register[slot])
                                && |(bank[entry][2] & alloc_bank[slot]);
      end
      wait_initial[slot] = entry_match[slot] & ~issue_onehot;
      issue_match[slot]  = |(entry_match[slot] & issue_onehot);

      for (int position = 0; position < TRACK; position++) begin
        track_match[slot][position] = track_valid[position]
                                   && (track_address[position] == {alloc_core, alloc_register[slot]})
                                   && |(track_bank[position] & alloc_bank[slot]);
      end
      for (int position = 0; position < TRACK; position++) begin
        track_youngest[slot][position] = track_match[slot][position];
        for (int younger = 0; younger < TRACK; younger++) begin
          if (younger < position) begin
            track_youngest[slot][position] = track_youngest[slot][position] && !track_match[slot][younger];
          end
        end
      end

      count_initial[slot] = '0;
      for (int position = 0; position < TRACK; position++) begin
        count_initial[slot] = count_initial[slot] | ({COUNT_BITS{track_youngest[slot][position]}} & COUNT_BITS'(TRACK - 1 - position));
      end
      if (issue_match[slot]) begin
        count_initial[slot] = COUNT_BITS'(TRACK);
      end

      // Same as a zero count, without waiting for the encoder
      eligible_initial[slot] = alloc_need[slot]
                            && (entry_match[slot] == '0)
                            && (track_match[slot][TRACK-2:0] == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [2:0] issue_hit  [DEPTH];
  logic [2:0] wait_clear [DEPTH];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int slot = 0; slot < 3; slot++) begin
        issue_hit[entry][slot]  = |(wait_mask[entry][slot] & issue_onehot);
        wait_clear[entry][slot] = ((wait_mask[entry][slot] & ~issue_onehot) == '0)
                               && !issue_hit[entry][slot]
                               && (wait_count[entry][slot] <= COUNT_BITS'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      pending  <= '0;
      eligible <= '0;
      granted  <= '0;
      arrived  <= '0;
      head     <= DEPTH'(1);
      tail     <= DEPTH'(1);
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (alloc_here[entry]) begin
          valid[entry]    <= 1'b1;
          pending[entry]  <= alloc_need;
          eligible[entry] <= eligible_initial;
          granted[entry]  <= '0;
          arrived[entry]  <= '0;
        end else begin
          if (issue_onehot[entry]) begin
            valid[entry] <= 1'b0;
          end
          pending[entry]  <= pending[entry] & ~grant[entry];
          eligible[entry] <= pending[entry] & ~grant[entry] & wait_clear[entry];
          granted[entry]  <= grant[entry];
          arrived[entry]  <= granted[entry];
        end
      end
      head <= head_next;
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (alloc_here[entry]) begin
        op[entry]              <= alloc_op;
        core[entry]            <= alloc_core;
        group[entry]           <= alloc_group;
        live[entry]            <= alloc_live;
        last[entry]            <= alloc_last;
        writes[entry]          <= alloc_writes;
        is_load[entry]         <= (alloc_op == vpu_pkg::OP_LOAD);
        pops_load[entry]       <= (alloc_op == vpu_pkg::OP_LOAD) && ((LANES == 2) || alloc_group[0]);
        for (int slot = 0; slot < 3; slot++) begin
          register_number[entry][slot] <= alloc_register[slot];
          bank[entry][slot]            <= alloc_bank[slot];
          wait_mask[entry][slot]       <= wait_initial[slot];
          wait_count[entry][slot]      <= count_initial[slot];
        end
      end else begin
        for (int slot = 0; slot < 3; slot++) begin
          wait_mask[entry][slot] <= wait_mask[entry][slot] & ~issue_onehot;
          if (issue_hit[entry][slot]) begin
            wait_count[entry][slot] <= COUNT_BITS'(TRACK);
          end else if (wait_count[entry][slot] != '0) begin
            wait_count[entry][slot] <= wait_count[entry][slot] - 1'b1;
          end
        end
      end
    end
  end

  // Age matrix: a new entry is younger than every other
  always_ff @(posedge clk) begin
    for (int row = 0; row < DEPTH; row++) begin
      for (int column = 0; column < DEPTH; column++) begin
        if (alloc_here[row]) begin
          age[row][column] <= 1'b0;
        end else if (alloc_here[column]) begin
          age[row][column] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data registers and operand storage
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : data_register

    logic                 data_clk;
    logic [WORD_BITS-1:0] value;

    vpu_icg gate (
      .clk         (clk),
      .enable      (bank_read[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      value <= read_data[b];
    end

    assign bank_data[b] = value;

  end

  function automatic logic [WORD_BITS-1:0] select_bank(input logic [BANKS-1:0] onehot,
                                                       input logic [BANKS-1:0][WORD_BITS-1:0] words);
    logic [WORD_BITS-1:0] selected;
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | ({WORD_BITS{onehot[b]}} & words[b]);
    end
    return selected;
  endfunction

  // The scalar of a .vf form is parked in the vs1 slot at allocation
  for (genvar e = 0; e < DEPTH; e++) begin : storage
    for (genvar s = 0; s < 3; s++) begin : slot

      logic                 slot_clk;
      logic                 slot_enable;
      logic [WORD_BITS-1:0] value;

      if (s == 0) begin : scalar_slot
        assign slot_enable = arrived[e][s] || alloc_here[e];
      end else begin : read_slot
        assign slot_enable = arrived[e][s];
      end

      vpu_icg gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if ((s == 0) && alloc_here[e]) begin
          value <= {LANES{alloc_scalar}};
        end else begin
          value <= select_bank(bank[e][s], bank_data);
        end
      end

      assign operand[e][s] = value;

    end
  end

  // ---------------------------------------------------------------------------
  // Issue selection
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0] head_operand [3];
  logic [BANKS-1:0]     head_bank    [3];
  logic [2:0]           head_arrived;

  always_comb begin
    issue_op     = '0;
    issue_core   = '0;
    issue_group  = '0;
    issue_live   = '0;
    issue_last   = 1'b0;
    issue_vd     = '0;
    head_arrived = '0;
    for (int slot = 0; slot < 3; slot++) begin
      head_operand[slot] = '0;
      head_bank[slot]    = '0;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      issue_op     = issue_op     | ({3{head[entry]}} & op[entry]);
      issue_core   = issue_core   | ({3{head[entry]}} & core[entry]);
      issue_group  = issue_group  | ({3{head[entry]}} & group[entry]);
      issue_live   = issue_live   | ({LANES{head[entry]}} & live[entry]);
      issue_last   = issue_last   | (head[entry] & last[entry]);
      issue_vd     = issue_vd     | ({5{head[entry]}} & register_number[entry][2]);
      head_arrived = head_arrived | ({3{head[entry]}} & arrived[entry]);
      for (int slot = 0; slot < 3; slot++) begin
        head_operand[slot] = head_operand[slot] | ({WORD_BITS{head[entry]}} & operand[entry][slot]);
        head_bank[slot]    = head_bank[slot]    | ({BANKS{head[entry]}} & bank[entry][slot]);
      end
    end
  end

  // Data still in the read data register bypasses the storage
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      issue_operand[slot] = head_arrived[slot] ? select_bank(head_bank[slot], bank_data) : head_operand[slot];
    end
  end

  assign issue_valid = issue_fire;
  assign load_pop    = |(issue_onehot & pops_load);
  assign issue_bank  = head_bank[2];

  // ---------------------------------------------------------------------------
  // Arbiter view
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : arbiter_view
    assign older[e] = age[e];
    for (genvar s = 0; s < 3; s++) begin : slot
      assign slot_bank[e][s]    = bank[e][s];
      assign slot_address[e][s] = {core[e], register_number[e][s]};
    end
  end

endmodule
