// -----------------------------------------------------------------------------
// tb_vpu_slice.sv : directed and throughput bench of four slices
// -----------------------------------------------------------------------------

module tb_vpu_slice;

  localparam int LANES  = vpu_pkg::LANES;
  localparam int GROUPS = vpu_pkg::GROUPS;
  localparam int SLICES = 4;

  localparam logic [2:0] ADD    = 3'd0;
  localparam logic [2:0] MUL    = 3'd1;
  localparam logic [2:0] MACC   = 3'd2;
  localparam logic [2:0] REDSUM = 3'd3;
  localparam logic [2:0] LOAD   = 3'd4;
  localparam logic [2:0] STORE  = 3'd5;

  // ---------------------------------------------------------------------------
  // Clock, reset and slices
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                       issue_valid = 1'b0;
  logic [2:0]                 issue_op;
  logic                       issue_vf;
  logic [2:0]                 issue_core;
  logic [4:0]                 issue_vd;
  logic [4:0]                 issue_vs1;
  logic [4:0]                 issue_vs2;
  logic [5:0]                 issue_vl;
  logic [31:0]                issue_scalar;
  logic                       load_word_valid = 1'b0;
  logic [SLICES-1:0][63:0]    load_word_data;
  logic                       writeback_valid = 1'b0;
  logic [31:0]                writeback_data;
  logic [7:0]                 writeback_tag;

  logic [SLICES-1:0]          issue_credit;
  logic [SLICES-1:0]          load_credit;
  logic [SLICES-1:0]          done_valid;
  logic [SLICES-1:0][7:0]     done_tag;
  logic [SLICES-1:0]          store_word_valid;
  logic [SLICES-1:0][63:0]    store_word_data;
  logic [SLICES-1:0][7:0]     store_word_tag;
  logic [SLICES-1:0]          partial_valid;
  logic [SLICES-1:0][31:0]    partial_data;
  logic [SLICES-1:0][7:0]     partial_tag;
  logic [SLICES-1:0][3:0]     scan_out;

  for (genvar s = 0; s < SLICES; s++) begin : slice

    vpu_slice dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out[s]),
      .slice_index      (2'(s)),
      .issue_valid      (issue_valid),
      .issue_op         (issue_op),
      .issue_vf         (issue_vf),
      .issue_core       (issue_core),
      .issue_vd         (issue_vd),
      .issue_vs1        (issue_vs1),
      .issue_vs2        (issue_vs2),
      .issue_vl         (issue_vl),
      .issue_scalar     (issue_scalar),
      .issue_credit     (issue_credit[s]),
      .load_word_valid  (load_word_valid),
      .load_word_data   (load_word_data[s]),
      .load_credit      (load_credit[s]),
      .done_valid       (done_valid[s]),
      .done_tag         (done_tag[s]),
      .store_word_valid (store_word_valid[s]),
      .store_word_data  (store_word_data[s]),
      .store_word_tag   (store_word_tag[s]),
      .partial_valid    (partial_valid[s]),
      .partial_data     (partial_data[s]),
      .partial_tag      (partial_tag[s]),
      .writeback_valid  (writeback_valid),
      .writeback_data   (writeback_data),
      .writeback_tag    (writeback_tag)
    );

  end

  // ---------------------------------------------------------------------------
  // Number formats
  // ---------------------------------------------------------------------------

  // Test values are small integers, so the double result is exact in binary32
  function automatic logic [31:0] to_bits(input real value);
    logic [63:0] double_bits;
    logic [10:0] exponent;
    double_bits = $realtobits(value);
    exponent    = double_bits[62:52];
    if (exponent == '0) begin
      return {double_bits[63], 31'd0};
    end
    return {double_bits[63], 8'(exponent - 11'd896), double_bits[51:29]};
  endfunction

  function automatic real to_real(input logic [31:0] value);
    logic [10:0] exponent;
    if (value[30:0] == '0) begin
      return $bitstoreal({value[31], 63'd0});
    end
    exponent = 11'(value[30:23]) + 11'd896;
    return $bitstoreal({value[31], exponent, value[22:0], 29'd0});
  endfunction

  // Element in the low and high half of slice s's word of beat k
  function automatic int beat_element(input int beat, input int s, input int half);
    if (LANES == 2) begin
      return 8 * beat + 2 * s + half;
    end
    return 8 * beat + s + 4 * half;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------

  real register_value [8][32][32];
  int  writers [8][32];
  bit  reduction_flag [8][32];
  int  errors = 0;
  bit  check_data = 1'b1;

  typedef struct packed {
    logic [7:0]              tag;
    logic [SLICES-1:0][63:0] words;
  } store_beat_t;

  typedef struct packed {
    logic [7:0]              tag;
    logic [SLICES-1:0][31:0] partial;
  } reduction_t;

  store_beat_t expected_store [$];
  reduction_t  expected_reduction [$];
  logic [SLICES-1:0][63:0] load_queue [$];

  int issue_credits = vpu_pkg::SLICE_QUEUE;
  int load_credits  = vpu_pkg::LOAD_WORDS;
  int stores_seen   = 0;
  int tokens_seen   = 0;
  int partials_seen = 0;
  int first_store_cycle = -1;
  int reset_count       = 0;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  function automatic int beats_of(input int vl);
    return (vl + 7) / 8;
  endfunction

  task automatic wait_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic send(input logic [2:0] op, input bit vf, input int core, input int vd, input int vs1,
                      input int vs2, input int vl, input real scalar);
    bit blocked;
    real old_vd [32];
    real result;
    int  reads [3];
    forever begin
      blocked = (issue_credits == 0);
      if ((op == LOAD) && (load_credits < beats_of(vl))) begin
        blocked = 1'b1;
      end
      reads = '{vd, vs1, vs2};
      foreach (reads[index]) begin
        if (reduction_flag[core][reads[index]]) begin
          blocked = 1'b1;
        end
      end
      if ((op == REDSUM) && (writers[core][vd] != 0)) begin
        blocked = 1'b1;
      end
      if (!blocked) begin
        break;
      end
      wait_cycle();
    end

    issue_credits = issue_credits - 1;
    issue_valid  <= 1'b1;
    issue_op     <= op;
    issue_vf     <= vf;
    issue_core   <= 3'(core);
    issue_vd     <= 5'(vd);
    issue_vs1    <= 5'(vs1);
    issue_vs2    <= 5'(vs2);
    issue_vl     <= 6'(vl);
    issue_scalar <= to_bits(scalar);

    foreach (old_vd[i]) begin
      old_vd[i] = register_value[core][vd][i];
    end

    case (op)
      ADD, MUL, MACC: begin
        writers[core][vd]++;
        for (int i = 0; i < vl; i++) begin
          real a;
          a = vf ? scalar : register_value[core][vs1][i];
          case (op)
            ADD:     result = register_value[core][vs2][i] + a;
            MUL:     result = register_value[core][vs2][i] * a;
            default: result = a * register_value[core][vs2][i] + old_vd[i];
          endcase
          register_value[core][vd][i] = result;
        end
      end

      LOAD: begin
        writers[core][vd]++;
        load_credits = load_credits - beats_of(vl);
        for (int beat = 0; beat < beats_of(vl); beat++) begin
          logic [SLICES-1:0][63:0] words;
          for (int s = 0; s < SLICES; s++) begin
            for (int half = 0; half < 2; half++) begin
              int  element;
              real value;
              element = beat_element(beat, s, half);
              value   = real'($urandom_range(0, 16)) - 8.0;
              if (value == 0.0) begin
                value = 9.0;
              end
              words[s][32*half +: 32] = to_bits(value);
              if (element < vl) begin
                register_value[core][vd][element] = value;
              end
            end
          end
          load_queue.push_back(words);
        end
      end

      STORE: begin
        for (int beat = 0; beat < beats_of(vl); beat++) begin
          store_beat_t expected;
          expected.tag = {3'(core), 5'(vd)};
          for (int s = 0; s < SLICES; s++) begin
            for (int half = 0; half < 2; half++) begin
              expected.words[s][32*half +: 32] = to_bits(register_value[core][vd][beat_element(beat, s, half)]);
            end
          end
          expected_store.push_back(expected);
        end
      end

      REDSUM: begin
        reduction_t expected;
        real total;
        real partial [SLICES];
        writers[core][vd]++;
        reduction_flag[core][vd] = 1'b1;
        expected.tag = {3'(core), 5'(vd)};
        for (int s = 0; s < SLICES; s++) begin
          real lane_sum [2];
          for (int lane = 0; lane < 2; lane++) begin
            real accumulator [4];
            lane_sum[lane] = -0.0;
            if (lane < LANES) begin
              foreach (accumulator[k]) begin
                accumulator[k] = -0.0;
              end
              for (int g = 0; g < GROUPS; g++) begin
                int  element;
                real x;
                element = g * 4 * LANES + s * LANES + lane;
                x = (element < vl) ? register_value[core][vs2][element] : -0.0;
                accumulator[g % 4] = accumulator[g % 4] + x;
              end
              lane_sum[lane] = (accumulator[0] + accumulator[1]) + (accumulator[2] + accumulator[3]);
            end
          end
          partial[s]          = (lane_sum[0] + lane_sum[1]) + ((s == 0) ? register_value[core][vs1][0] : -0.0);
          expected.partial[s] = to_bits(partial[s]);
        end
        total = (partial[0] + partial[1]) + (partial[2] + partial[3]);
        register_value[core][vd][0] = total;
        expected_reduction.push_back(expected);
      end

      default: begin
      end
    endcase

    wait_cycle();
    issue_valid <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Credits, load words and write-back
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if ((issue_credit != '0) && (issue_credit != '1)) begin
        $display("ERROR cycle %0d: issue credits out of lockstep %b", cycle, issue_credit);
        errors++;
      end
      if ((load_credit != '0) && (load_credit != '1)) begin
        $display("ERROR cycle %0d: load credits out of lockstep %b", cycle, load_credit);
        errors++;
      end
      if (issue_credit[0]) begin
        issue_credits = issue_credits + 1;
      end
      if (load_credit[0]) begin
        load_credits = load_credits + 1;
      end
    end
  end

  always @(posedge clk) begin
    load_word_valid <= 1'b0;
    if (rst_n && (load_queue.size() != 0) && ($urandom_range(0, 3) != 0)) begin
      load_word_valid <= 1'b1;
      load_word_data  <= load_queue.pop_front();
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      if ((done_valid != '0) && (done_valid != '1)) begin
        $display("ERROR cycle %0d: tokens out of lockstep %b", cycle, done_valid);
        errors++;
      end
      if ((store_word_valid != '0) && (store_word_valid != '1)) begin
        $display("ERROR cycle %0d: store words out of lockstep %b", cycle, store_word_valid);
        errors++;
      end
      if ((partial_valid != '0) && (partial_valid != '1)) begin
        $display("ERROR cycle %0d: partials out of lockstep %b", cycle, partial_valid);
        errors++;
      end

      if (done_valid[0]) begin
        tokens_seen++;
        for (int s = 1; s < SLICES; s++) begin
          if (done_tag[s] != done_tag[0]) begin
            $display("ERROR cycle %0d: token tags differ", cycle);
            errors++;
          end
        end
        if (writers[done_tag[0][7:5]][done_tag[0][4:0]] == 0) begin
          $display("ERROR cycle %0d: unexpected token %h", cycle, done_tag[0]);
          errors++;
        end else begin
          writers[done_tag[0][7:5]][done_tag[0][4:0]]--;
          reduction_flag[done_tag[0][7:5]][done_tag[0][4:0]] = 1'b0;
        end
      end

      if (store_word_valid[0]) begin
        store_beat_t expected;
        stores_seen++;
        if (first_store_cycle < 0) begin
          first_store_cycle = cycle;
        end
        if (expected_store.size() == 0) begin
          $display("ERROR cycle %0d: unexpected store word", cycle);
          errors++;
        end else begin
          expected = expected_store.pop_front();
          for (int s = 0; s < SLICES; s++) begin
            if ((store_word_tag[s] != expected.tag) || (check_data && (store_word_data[s] != expected.words[s]))) begin
              $display("ERROR cycle %0d: slice %0d store %h/%h expected %h/%h", cycle, s,
                       store_word_tag[s], store_word_data[s], expected.tag, expected.words[s]);
              errors++;
            end
          end
        end
      end
    end
  end

  // The top's adder is modelled as three cycles
  initial begin
    forever begin
      reduction_t expected;
      real total;
      int  epoch;
      @(posedge clk);
      epoch = reset_count;
      if (rst_n && partial_valid[0]) begin
        partials_seen++;
        expected = expected_reduction.pop_front();
        for (int s = 0; s < SLICES; s++) begin
          if ((partial_tag[s] != expected.tag) || (partial_data[s] != expected.partial[s])) begin
            $display("ERROR cycle %0d: slice %0d partial %h/%h expected %h/%h", cycle, s,
                     partial_tag[s], partial_data[s], expected.tag, expected.partial[s]);
            errors++;
          end
        end
        total = (to_real(partial_data[0]) + to_real(partial_data[1])) + (to_real(partial_data[2]) + to_real(partial_data[3]));
        repeat (3) @(posedge clk);
        writeback_valid <= rst_n && (epoch == reset_count);
        writeback_data  <= to_bits(total);
        writeback_tag   <= expected.tag;
        @(posedge clk);
        writeback_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      wait_cycle();
      quiet++;
      if ((issue_credits != vpu_pkg::SLICE_QUEUE) || (load_queue.size() != 0)) begin
        quiet = 0;
      end
    end
  endtask

  task automatic load_register(input int core, input int register_number);
    send(LOAD, 1'b0, core, register_number, 0, 0, 32, 0.0);
  endtask

  task automatic store_register(input int core, input int register_number, input int vl);
    send(STORE, 1'b0, core, register_number, 0, 0, vl, 0.0);
  endtask

  int store_latency;
  int issue_cycle;
  int start_cycle;
  int groups;
  int vl_cases [6] = '{1, 7, 8, 9, 31, 32};

  initial begin
    repeat (5) wait_cycle();
    rst_n <= 1'b1;
    repeat (3) wait_cycle();

    // Registers of core 1 and 6
    for (int r = 0; r < 12; r++) begin
      load_register(1, r);
    end
    load_register(6, 3);
    load_register(6, 4);
    drain();

    // Uncontended store latency
    issue_cycle = cycle;
    first_store_cycle = -1;
    store_register(1, 0, 32);
    drain();
    store_latency = first_store_cycle - issue_cycle;
    $display("store latency %0d cycles", store_latency);

    // Arithmetic, .vv and .vf
    send(ADD,  1'b0, 1, 12, 1, 2, 32, 0.0);
    send(MUL,  1'b0, 1, 13, 3, 4, 32, 0.0);
    send(MACC, 1'b0, 1, 5, 6, 7, 32, 0.0);
    send(ADD,  1'b1, 1, 14, 0, 8, 32, 3.0);
    send(MUL,  1'b1, 1, 15, 0, 9, 32, -2.0);
    send(MACC, 1'b1, 1, 10, 0, 11, 32, 5.0);
    // Chained: reads the results just written
    send(MACC, 1'b0, 1, 12, 13, 14, 32, 0.0);
    send(ADD,  1'b0, 1, 12, 12, 12, 32, 0.0);
    send(MUL,  1'b0, 6, 3, 4, 4, 32, 0.0);
    for (int r = 0; r < 16; r++) begin
      store_register(1, r, 32);
    end
    store_register(6, 3, 32);
    drain();

    // Tail lengths
    foreach (vl_cases[index]) begin
      send(ADD, 1'b0, 1, 20, 1, 2, vl_cases[index], 0.0);
      send(MACC, 1'b1, 1, 21, 0, 3, vl_cases[index], -1.0);
      send(LOAD, 1'b0, 1, 22, 0, 0, vl_cases[index], 0.0);
      store_register(1, 20, 32);
      store_register(1, 21, 32);
      store_register(1, 22, 32);
      store_register(1, 22, vl_cases[index]);
    end
    drain();

    // Reductions with readers and writers around them
    send(REDSUM, 1'b0, 1, 23, 1, 2, 32, 0.0);
    send(ADD,    1'b0, 1, 24, 3, 4, 32, 0.0);
    send(REDSUM, 1'b0, 1, 25, 6, 24, 32, 0.0);
    send(REDSUM, 1'b0, 1, 26, 7, 8, 13, 0.0);
    send(ADD,    1'b0, 1, 27, 23, 25, 32, 0.0);
    send(REDSUM, 1'b0, 1, 23, 9, 23, 1, 0.0);
    store_register(1, 23, 32);
    store_register(1, 25, 32);
    store_register(1, 26, 32);
    store_register(1, 27, 32);
    drain();

    $display("directed: %0d store words, %0d tokens, %0d partials", stores_seen, tokens_seen, partials_seen);
    if (expected_store.size() != 0 || expected_reduction.size() != 0) begin
      $display("ERROR: %0d store words and %0d partials missing", expected_store.size(), expected_reduction.size());
      errors++;
    end

    // Sustained random vfmacc.vv from four cores
    check_data  = 1'b0;
    start_cycle = cycle;
    groups      = 0;
    for (int n = 0; n < 400; n++) begin
      send(MACC, 1'b0, n % 4, $urandom_range(0, 31), $urandom_range(0, 31), $urandom_range(0, 31), 32, 0.0);
      groups += GROUPS;
    end
    while (tokens_seen == 0 || writers_pending()) begin
      wait_cycle();
    end
    $display("random vfmacc.vv stream %0.3f groups per cycle (%0d groups in %0d cycles)", real'(groups) / real'(cycle - start_cycle),
             groups, cycle - start_cycle);

    // Reset in mid-traffic, then a short checked run
    start_cycle = cycle;
    while (cycle < start_cycle + 70) begin
      send(($urandom_range(0, 2) == 0) ? LOAD : MACC, 1'b0, $urandom_range(0, 3), $urandom_range(0, 31),
           $urandom_range(0, 31), $urandom_range(0, 31), 32, 0.0);
    end
    rst_n       <= 1'b0;
    issue_valid <= 1'b0;
    repeat (4) wait_cycle();
    clear_state();
    rst_n <= 1'b1;
    repeat (2) wait_cycle();

    check_data = 1'b1;
    for (int r = 0; r < 4; r++) begin
      load_register(2, r);
    end
    send(MACC,   1'b0, 2, 2, 0, 1, 32, 0.0);
    send(MUL,    1'b1, 2, 1, 0, 2, 32, 4.0);
    send(REDSUM, 1'b0, 2, 3, 1, 0, 32, 0.0);
    for (int r = 0; r < 4; r++) begin
      store_register(2, r, 32);
    end
    drain();
    if (expected_store.size() != 0 || expected_reduction.size() != 0 || writers_pending()) begin
      $display("ERROR: run after reset incomplete");
      errors++;
    end
    $display("after reset: %0d store words, %0d tokens, %0d partials", stores_seen, tokens_seen, partials_seen);

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  task automatic clear_state();
    issue_credits = vpu_pkg::SLICE_QUEUE;
    load_credits  = vpu_pkg::LOAD_WORDS;
    reset_count++;
    expected_store.delete();
    expected_reduction.delete();
    load_queue.delete();
    foreach (writers[c, r]) begin
      writers[c][r]        = 0;
      reduction_flag[c][r] = 1'b0;
    end
  endtask

  function automatic bit writers_pending();
    for (int c = 0; c < 8; c++) begin
      for (int r = 0; r < 32; r++) begin
        if (writers[c][r] != 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    #2000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
