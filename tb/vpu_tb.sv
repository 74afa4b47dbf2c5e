// -----------------------------------------------------------------------------
// vpu_tb.sv : self-checking top-level testbench of the pool
// -----------------------------------------------------------------------------

module vpu_tb;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ENABLE  = 12'h000;
  localparam logic [11:0] IDLE    = 12'h004;
  localparam logic [11:0] STALL   = 12'h040;
  localparam logic [11:0] ILLEGAL = 12'h080;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_HOLD    = 3;

  logic         clk;
  logic         apb_clk;
  logic         strobe;
  logic         apb_strobe;
  logic         rst_n;
  logic         apb_rst_n;
  real          half_period;
  longint       cycle;

  logic         disp_valid;
  logic         disp_ready;
  logic [79:0]  disp_data;
  logic         load_valid;
  logic         load_ready;
  logic [255:0] load_data;
  logic [7:0]   load_tag;
  logic         store_valid;
  logic         store_ready;
  logic [255:0] store_data;
  logic [7:0]   store_tag;
  logic         result_valid;
  logic [31:0]  result_data;
  logic [7:0]   result_tag;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  // Checker controls
  logic         ignore;
  logic [7:0]   quiet;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Inputs change at the falling edge and outputs are sampled a quarter period
  // later, so the bench never races the design's clock edge.
  /* verilator lint_off ZERODLY */
  initial begin
    real period;
    half_period = 0.625;
    if ($value$plusargs("period_ns=%f", period))
      half_period = period / 2.0;
    clk = 0;
    forever begin
      #(half_period * 1ns);
      clk = ~clk;
    end
  end

  always @(negedge clk) begin
    #(half_period * 0.5ns);
    strobe = 1;
  end
  /* verilator lint_on ZERODLY */

  always @(posedge clk) begin
    strobe = 0;
    cycle++;
  end

  // apb_clk keeps a fractional offset to clk so that the edges never meet
  initial begin
    apb_clk = 0;
    #(3.37ns);
    forever begin
      #(5ns);
      apb_clk = ~apb_clk;
    end
  end

  always @(negedge apb_clk) begin
    #(2.5ns);
    apb_strobe = 1;
  end

  always @(posedge apb_clk)
    apb_strobe = 0;

  // ---------------------------------------------------------------------------
  // Design and bench units
  // ---------------------------------------------------------------------------

  vpu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_tag     (load_tag),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data),
    .store_tag    (store_tag),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_tag   (result_tag),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  vpu_tb_dispatch dispatch (
    .clk          (clk),
    .strobe       (strobe),
    .cycle        (cycle),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data)
  );

  vpu_tb_load load (
    .clk          (clk),
    .strobe       (strobe),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_tag     (load_tag)
  );

  vpu_tb_store store (
    .clk          (clk),
    .strobe       (strobe),
    .rst_n        (rst_n),
    .ignore       (ignore),
    .quiet        (quiet),
    .store_valid  (store_valid),
    .store_ready  (store_ready),
    .store_data   (store_data),
    .store_tag    (store_tag)
  );

  vpu_tb_result result (
    .strobe       (strobe),
    .rst_n        (rst_n),
    .ignore       (ignore),
    .quiet        (quiet),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_tag   (result_tag)
  );

  vpu_tb_apb apb (
    .apb_clk      (apb_clk),
    .apb_strobe   (apb_strobe),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  vpu_tb_monitor monitor (
    .clk           (clk),
    .strobe        (strobe),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_strobe    (apb_strobe),
    .apb_rst_n     (apb_rst_n),
    .disp_ready    (disp_ready),
    .load_ready    (load_ready),
    .store_valid   (store_valid),
    .store_data    (store_data),
    .store_tag     (store_tag),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_tag    (result_tag),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_prdata    (apb_prdata)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string  test;
  bit     trace;
  int     lanes;
  string  cases;
  int     seed;
  longint stall_limit;
  longint max_cycles;
  longint last_progress;
  int     last_transfers;

  // Traffic since the last start of a case
  int     store_beats_sent;
  int     reductions_sent;

  // Store beats and results owed per core since time 0
  int     outputs_sent [8];

  // Store latency
  bit     latency_armed;
  bit     latency_waiting;
  longint latency_start;
  logic [7:0] latency_tag;
  int     latency_count;
  int     latency_max;

  // Reduction write-back lag, for one-beat stores of one core's destinations
  int     writeback_core;
  int     max_writeback_lag;
  int     writeback_lag;
  int     writeback_lag_max;
  longint reduction_sent [32];
  longint reduction_seen [32];
  longint store_sent [32];

  bit     failed;

  // $finish lets the rest of the time step run, so the failing process stops
  // here and pass checks every unit's flag before it reports.
  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    failed = 1;
    $finish;
    wait (!failed);
  endtask

  function automatic bit any_failed();
    return failed || dispatch.failed || load.failed || store.failed || result.failed || apb.failed
        || monitor.failed;
  endfunction

  function automatic int beats_of(input logic [79:0] word);
    int vl;
    vl = int'(word[72:67]);
    if (vl > 32)
      vl = 32;
    return (vl + 7) / 8;
  endfunction

  // Progress watchdog and traffic counts
  always @(posedge strobe) begin
    if ((disp_valid && disp_ready) || (load_valid && load_ready) || (store_valid && store_ready)
        || result_valid || apb.transfers != last_transfers || !rst_n)
      last_progress = cycle;
    last_transfers = apb.transfers;
    if (cycle - last_progress > stall_limit) begin
      $display("  dispatch %0d of %0d words left, presenting %b word %h, disp_ready %b",
               dispatch.words_left(), dispatch.count, disp_valid, disp_data, disp_ready);
      $display("  load beats left %0d, owed per core %p, load_valid %b load_ready %b tag %h",
               load.left(), load.owed, load_valid, load_ready, load_tag);
      $display("  store beats owed %0d, results owed %0d", store.outstanding(), result.outstanding());
      fail($sformatf("no progress for %0d cycles at cycle %0d", stall_limit, cycle));
    end
    if (cycle > max_cycles)
      fail($sformatf("cycle limit %0d reached", max_cycles));

    if (trace) begin
      if (disp_valid && disp_ready)
        $display("%0d disp core %0d vl %0d inst %h scalar %h", cycle, disp_data[66:64], disp_data[72:67],
                 disp_data[31:0], disp_data[63:32]);
      if (load_valid && load_ready)
        $display("%0d load tag %h data %h", cycle, load_tag, load_data);
      if (store_valid && store_ready)
        $display("%0d store tag %h data %h", cycle, store_tag, store_data);
      if (result_valid)
        $display("%0d result tag %h data %h", cycle, result_tag, result_data);
    end

    if (disp_valid && disp_ready && dispatch.legal(disp_data) && disp_data[72:67] != 0) begin
      if (disp_data[6:0] == 7'b0100111) begin
        store_beats_sent += beats_of(disp_data);
        outputs_sent[disp_data[66:64]] += beats_of(disp_data);
      end
      if (disp_data[6:0] == 7'b1010111 && disp_data[31:26] == 6'b000001) begin
        reductions_sent++;
        outputs_sent[disp_data[66:64]]++;
      end
    end

    // A store behind a reduction waits for the slices' write-back of the
    // result, which must not starve behind lane writes.
    if (writeback_core >= 0) begin
      if (disp_valid && disp_ready && disp_data[66:64] == 3'(writeback_core) && dispatch.legal(disp_data)) begin
        if (disp_data[6:0] == 7'b1010111 && disp_data[31:26] == 6'b000001 && disp_data[72:67] != 0)
          reduction_sent[disp_data[11:7]] = cycle;
        if (dispatch.is_store(disp_data) && beats_of(disp_data) == 1)
          store_sent[disp_data[11:7]] = cycle;
      end
      if (result_valid && result_tag[7:5] == 3'(writeback_core))
        reduction_seen[result_tag[4:0]] = cycle;
      if (store_valid && store_ready && store_tag[7:5] == 3'(writeback_core)) begin
        int target;
        target = int'(store_tag[4:0]);
        if (reduction_sent[target] >= 0 && store_sent[target] > reduction_sent[target]
            && reduction_seen[target] > reduction_sent[target]) begin
          writeback_lag = int'(cycle - (store_sent[target] > reduction_seen[target]
                                        ? store_sent[target] : reduction_seen[target]));
          if (trace)
            $display("%0d writeback lag %0d register %0d", cycle, writeback_lag, target);
          if (writeback_lag > writeback_lag_max)
            writeback_lag_max = writeback_lag;
          if (writeback_lag > max_writeback_lag)
            fail($sformatf("store of register %0d of core %0d left %0d cycles after its reduction result",
                           target, writeback_core, writeback_lag));
          reduction_sent[target] = -1;
        end
      end
    end

    // Store latency: handshake edge to the first edge that sees store_valid
    if (latency_waiting && store_valid) begin
      if (store_tag !== latency_tag)
        fail($sformatf("isolated store tag %h, first beat came with tag %h", latency_tag, store_tag));
      if (int'(cycle - latency_start) > latency_max)
        latency_max = int'(cycle - latency_start);
      latency_count++;
      latency_waiting = 0;
    end
    if (latency_armed && disp_valid && disp_ready && dispatch.is_store(disp_data)) begin
      latency_start = cycle;
      latency_tag = {disp_data[66:64], disp_data[11:7]};
      latency_waiting = 1;
      latency_armed = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic strobes(input int count);
    repeat (count)
      @(posedge strobe);
  endtask

  task automatic reset_all();
    rst_n = 0;
    apb_rst_n = 0;
    ignore = 1;
    quiet = '0;
    repeat (4)
      @(negedge apb_clk);
    apb_rst_n = 1;
    strobes(4);
    @(negedge clk);
    rst_n = 1;
    ignore = 0;
    strobes(8);
  endtask

  task automatic start_case(input string name);
    string directory;
    directory = {cases, "/", name};
    dispatch.load_case(directory);
    load.load_case(directory);
    store.load_case(directory);
    result.load_case(directory);
    dispatch.clear_counts();
    store_beats_sent = 0;
    reductions_sent = 0;
    dispatch.running = 1;
  endtask

  function automatic logic [7:0] cores_of(input string name);
    logic [31:0] info [0:15];
    info[1] = '0;
    $readmemh({cases, "/", name, "/info.hex"}, info);
    return info[1][7:0];
  endfunction

  task automatic wait_case();
    while (!(dispatch.done() && load.done() && store.outstanding() == 0 && result.outstanding() == 0))
      @(posedge strobe);
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb.read(address, data, error);
    if (error !== 0)
      fail($sformatf("APB read %h gave pslverr", address));
  endtask

  // IDLE may trail the last output by the completion of non-storing work.
  task automatic poll_idle(input logic [7:0] mask, input int tries, output bit idle);
    logic [31:0] data;
    idle = 0;
    for (int i = 0; i < tries && !idle; i++) begin
      read_value(IDLE, data);
      idle = (data[7:0] & mask) == mask;
    end
  endtask

  task automatic wait_idle(input logic [7:0] mask, input int tries);
    bit idle;
    poll_idle(mask, tries, idle);
    if (!idle)
      fail($sformatf("IDLE stays short of %h after %0d reads", mask, tries));
  endtask

  // No beat or result may follow the last expected one.
  task automatic finish_case();
    wait_case();
    strobes(300);
    wait_idle(8'hFF, 20);
    for (int c = 0; c < 8; c++)
      apb.read_expect(ILLEGAL + 12'(4 * c), 32'(dispatch.illegal[c]), 0);
  endtask

  task automatic pass(input string extra);
    if (any_failed())
      wait (0);
    $display("SUMMARY test=%s words=%0d load_beats=%0d store_beats=%0d results=%0d illegal=%0d apb=%0d cycles=%0d%s",
             test, dispatch.accepted, load.accepted, store.received, result.received,
             dispatch.illegal_total, apb.transfers, cycle, extra);
    $display("BENCH PASS");
    $finish;
  endtask

  // Clears one core's enable the way software must: its new words are held back
  // until IDLE shows the core empty, then the write goes out. A core that stays
  // busy, for example behind a port held by another disabled core, is left enabled.
  task automatic disable_core(input int core, inout logic [7:0] enables, output bit done);
    int waited;
    int drained;
    done = 0;
    dispatch.hold_mask[core] = 1;
    waited = 0;
    while (disp_valid && disp_data[66:64] == 3'(core) && waited < 100) begin
      @(posedge strobe);
      waited++;
    end
    strobes(8);

    // Whether IDLE covers beats still in the store staging is left open, so
    // the core's outputs are drained before IDLE is asked.
    drained = 0;
    while (outputs_sent[core] != store.checked[core] + result.checked[core] && drained < 3000) begin
      @(posedge strobe);
      drained++;
    end
    if (waited < 100 && drained < 3000)
      poll_idle(8'(1 << core), 40, done);
    if (done) begin
      quiet[core] = 1;
      enables[core] = 0;
      apb.write_expect(ENABLE, {24'h0, enables}, 4'h1, 0);
      strobes(10);
    end
    dispatch.hold_mask[core] = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_throughput(input bit workload);
    int  total;
    int  first;
    int  last;
    int  elements;
    real rate;
    real floor;
    real share;
    store.mode = READY_ALWAYS;
    start_case(test);
    finish_case();
    total = dispatch.fma_count;
    if (total < 8)
      fail($sformatf("case %s holds %0d vfmacc words, too few to measure", test, total));
    first = total / 4;
    last = (3 * total) / 4;
    elements = 0;
    for (int i = first + 1; i <= last; i++)
      elements += dispatch.fma_elements[i];
    rate = real'(elements) / real'(dispatch.fma_cycle[last] - dispatch.fma_cycle[first]);
    if (workload)
      $display("FIGURE fma_per_cycle %0.2f", rate);
    else
      $display("peak fma_per_cycle %0.2f", rate);
    if ($value$plusargs("min_fma_per_cycle=%f", floor) && rate < floor)
      fail($sformatf("fma_per_cycle %0.2f below %0.2f", rate, floor));

    // Share of the 4 * lanes FMA units kept busy, for cases built to fill them
    if ($value$plusargs("min_lane_use=%f", share) && rate < share * 4.0 * real'(lanes))
      fail($sformatf("fma_per_cycle %0.2f below %0.2f of %0d FMA units", rate, share, 4 * lanes));
    pass($sformatf(" vfmacc=%0d window=%0d..%0d", total, first, last));
  endtask

  task automatic run_latency();
    int ceiling;
    store.mode = READY_ALWAYS;
    dispatch.step_stores = 1;
    start_case(test);
    forever begin
      while (!dispatch.at_store && !dispatch.done())
        @(posedge strobe);
      if (!dispatch.at_store)
        break;
      while (load.owed_total() != 0 || store.received != store_beats_sent || result.received != reductions_sent)
        @(posedge strobe);
      strobes(32);
      wait_idle(8'hFF, 50);
      latency_armed = 1;
      dispatch.go = 1;
      while (latency_armed || latency_waiting)
        @(posedge strobe);
    end
    finish_case();
    if (latency_count == 0)
      fail("case latency holds no store");
    $display("FIGURE store_latency_cycles %0d", latency_max);
    if ($value$plusargs("max_store_latency=%d", ceiling) && latency_max > ceiling)
      fail($sformatf("store latency %0d above %0d", latency_max, ceiling));
    pass($sformatf(" stores_measured=%0d", latency_count));
  endtask

  task automatic run_plain();
    start_case(test);
    finish_case();
    if ($test$plusargs("expect_disp_stall") && dispatch.stalled == 0)
      fail("disp_ready never dropped under the slow load beats");
    if (store.mode == READY_STRETCH && store.longest_low < 20)
      fail("store_ready was never held low for 20 cycles");
    if (writeback_core >= 0)
      $display("SUMMARY writeback_lag_max=%0d for core %0d", writeback_lag_max, writeback_core);
    pass($sformatf(" disp_stall_cycles=%0d longest_store_ready_low=%0d", dispatch.stalled, store.longest_low));
  endtask

  task automatic run_enables();
    logic [7:0] enables;
    logic [7:0] disabled;
    int         toggles;
    int         refused;
    int         core;
    bit         done;
    enables = 8'hFF;
    refused = 0;
    disabled = '0;
    toggles = 0;
    start_case(test);
    while (!dispatch.done()) begin
      strobes($urandom_range(60, 250));
      if (dispatch.done())
        break;
      if (disabled != 0 && ($urandom_range(1) == 0 || $countones(disabled) >= 2)) begin
        do
          core = $urandom_range(7);
        while (!disabled[core]);
        enables[core] = 1;
        disabled[core] = 0;
        quiet[core] = 0;
        apb.write_expect(ENABLE, {24'h0, enables}, 4'h1, 0);
      end else begin
        do
          core = $urandom_range(7);
        while (disabled[core]);
        disable_core(core, enables, done);
        disabled[core] = done;
        refused += done ? 0 : 1;
      end
      load.low_priority = disabled;
      toggles++;
    end
    quiet = '0;
    load.low_priority = '0;
    apb.write_expect(ENABLE, 32'hFF, 4'h1, 0);
    finish_case();
    pass($sformatf(" enable_toggles=%0d busy_skipped=%0d", toggles, refused));
  endtask

  task automatic run_clkreset();
    bit          stop_reads;
    bit          in_reset;
    realtime     reset_time;
    int          reset_reads;
    int          reads;
    logic [31:0] data;
    logic        error;
    logic [7:0]  used;
    logic [7:0]  enables;
    store.mode = READY_RANDOM;
    used = cores_of("small");
    start_case("mixed");
    while (dispatch.accepted < dispatch.count / 3 && !dispatch.done())
      @(posedge strobe);
    stop_reads = 0;
    in_reset = 0;
    reset_reads = 0;
    reads = 0;
    fork
      begin
        while (!stop_reads) begin
          logic [11:0] address;
          realtime     started;
          case ($urandom_range(2))
            0: address = STALL + 12'(4 * $urandom_range(7));
            1: address = ILLEGAL + 12'(4 * $urandom_range(7));
            default: address = IDLE;
          endcase
          started = $realtime;
          apb.read(address, data, error);
          reads++;
          // Reads wholly inside the reset, once its synchronized copy has had time to land
          if (in_reset && started >= reset_time + 40ns) begin
            if (data !== 0 || error !== 1 || apb.last_waits > 2)
              fail($sformatf("read %h during clk reset gave %h pslverr %b after %0d wait states",
                             address, data, error, apb.last_waits));
            reset_reads++;
          end
        end
      end
      begin
        int waited;
        strobes(150);

        // rst_n falls a quarter period ahead of an edge that takes a load beat
        // of a core of case small, so the reset finds that beat in the port register.
        waited = 0;
        @(posedge strobe);
        while (!(load_valid && load_ready && used[load_tag[7:5]]) && waited < 4000) begin
          @(posedge strobe);
          waited++;
        end
        if (waited >= 4000)
          fail("no load beat of a core of case small reached the port before the reset");
        rst_n = 0;
        dispatch.abort = 1;
        load.abort = 1;
        store.clear();
        result.clear();
        ignore = 1;
        in_reset = 1;
        reset_time = $realtime;
        strobes(240);
        stop_reads = 1;
      end
    join
    if (reset_reads < 2)
      fail($sformatf("only %0d reads fell inside the clk reset", reset_reads));

    // ENABLE belongs to apb_clk and keeps a value written during the clk reset.
    // The cleared bit is a core that the next case leaves unused.
    dispatch.load_case({cases, "/small"});
    enables = 8'hFF;
    for (int c = 7; c >= 0; c--)
      if (!used[c] && enables == 8'hFF)
        enables[c] = 0;
    if (enables == 8'hFF)
      enables = 8'h7F;
    apb.write_expect(ENABLE, {24'h0, enables}, 4'h1, 0);
    apb.read_expect(ENABLE, {24'h0, enables}, 0);

    // A fresh case starts in the first cycle after the reset
    @(posedge strobe);
    dispatch.abort = 0;
    load.abort = 0;
    start_case("small");
    dispatch.first_gap_zero = 1;
    @(negedge clk);
    rst_n = 1;
    in_reset = 0;
    ignore = 0;
    @(posedge strobe);
    if (!disp_valid)
      fail("no dispatch word in the first cycle after reset");
    apb.read_expect(ENABLE, {24'h0, enables}, 0);
    apb.write_expect(ENABLE, 32'hFF, 4'h1, 0);
    finish_case();
    pass($sformatf(" apb_reads_in_reset=%0d", reset_reads));
  endtask

  task automatic run_apbreset();
    logic [7:0]  enables;
    logic [79:0] word;
    int          core;
    bit          done;
    logic [31:0] data;
    logic        error;
    store.mode = READY_RANDOM;
    start_case("mixed");
    while (dispatch.accepted < dispatch.count / 4 && !dispatch.done())
      @(posedge strobe);

    // One core with traffic ahead is disabled, then the APB reset enables it again
    word = dispatch.words[dispatch.next + 4 <= dispatch.count ? dispatch.next + 4 : dispatch.count][79:0];
    core = int'(word[66:64]);
    enables = 8'hFF;
    disable_core(core, enables, done);
    if (!done)
      fail($sformatf("core %0d never showed idle", core));
    apb.read_expect(ENABLE, {24'h0, enables}, 0);
    strobes(150);

    // ENABLE goes back to 0xFF with the first reset edge, so the core may issue from here on
    @(negedge apb_clk);
    apb_rst_n = 0;
    quiet = '0;
    apb.attempt_in_reset(4);
    repeat (2)
      @(negedge apb_clk);
    apb_rst_n = 1;
    apb.transfer(0, ENABLE, 32'h0, 4'h0, 1, data, error);
    if (data !== 32'hFF || error !== 0)
      fail($sformatf("first read after APB reset gave ENABLE %h pslverr %b", data, error));
    finish_case();
    pass($sformatf(" disabled_core=%0d", core));
  endtask

  // Word builders for the register map run
  function automatic logic [79:0] make_word(input int core, input int vl, input logic [31:0] inst);
    return {7'h0, 6'(vl), 3'(core), 32'h0, inst};
  endfunction

  function automatic logic [31:0] vle32(input int vd, input bit vm);
    return {6'b000000, vm, 5'd0, 5'd1, 3'b110, 5'(vd), 7'b0000111};
  endfunction

  function automatic logic [31:0] vse32(input int vs3);
    return {6'b000000, 1'b1, 5'd0, 5'd1, 3'b110, 5'(vs3), 7'b0100111};
  endfunction

  function automatic logic [31:0] opv(input logic [5:0] funct6, input bit vm, input int vd, input int vs2, input int vs1);
    return {funct6, vm, 5'(vs2), 5'(vs1), 3'b001, 5'(vd), 7'b1010111};
  endfunction

  logic [255:0] loaded [4];

  // A load of vl 32 and a store of the same register, checked beat for beat
  task automatic load_and_store(input int core, input int register);
    logic [7:0] tag;
    tag = {3'(core), 5'(register)};
    dispatch.send(make_word(core, 32, vle32(register, 1)));
    for (int k = 0; k < 4; k++) begin
      loaded[k] = {8{$urandom}};
      load.push(tag, loaded[k]);
      store.expect_beat(tag, loaded[k]);
    end
    dispatch.send(make_word(core, 32, vse32(register)));
  endtask

  task automatic run_apb();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    logic [255:0] beat;
    int          expected_illegal [8];
    logic [31:0] stalls [8];
    logic [11:0] unmapped [$];

    // Reset values
    apb.read_expect(ENABLE, 32'hFF, 0);
    apb.read_expect(IDLE, 32'hFF, 0);
    for (int c = 0; c < 8; c++) begin
      apb.read_expect(STALL + 12'(4 * c), 32'h0, 0);
      apb.read_expect(ILLEGAL + 12'(4 * c), 32'h0, 0);
    end

    // ENABLE byte strobes; paddr[1:0] is ignored
    apb.write_expect(ENABLE, 32'hFFFFFF5A, 4'h1, 0);
    apb.read_expect(ENABLE, 32'h5A, 0);
    apb.write_expect(ENABLE, 32'h000000FF, 4'hE, 0);
    apb.read_expect(ENABLE, 32'h5A, 0);
    apb.write_expect(ENABLE, 32'h00000033, 4'h0, 0);
    apb.read_expect(ENABLE, 32'h5A, 0);
    apb.write_expect(ENABLE | 12'h3, 32'h000000C3, 4'h1, 0);
    apb.read_expect(ENABLE | 12'h2, 32'hC3, 0);
    apb.read_expect(IDLE | 12'h1, 32'hFF, 0);
    apb.write_expect(ENABLE, 32'hFF, 4'hF, 0);
    apb.read_expect(ENABLE, 32'hFF, 0);

    // Read-only registers refuse writes
    apb.write_expect(IDLE, 32'h0, 4'hF, 1);
    for (int c = 0; c < 8; c++) begin
      apb.write_expect(STALL + 12'(4 * c), 32'h1234, 4'hF, 1);
      apb.write_expect(ILLEGAL + 12'(4 * c), 32'h1234, 4'hF, 1);
    end
    apb.read_expect(IDLE, 32'hFF, 0);
    apb.read_expect(STALL + 12'h8, 32'h0, 0);
    apb.read_expect(ILLEGAL + 12'h1C, 32'h0, 0);
    apb.read_expect(ENABLE, 32'hFF, 0);

    // Unmapped addresses
    unmapped = '{12'h008, 12'h00C, 12'h010, 12'h03C, 12'h060, 12'h07C, 12'h0A0, 12'h0C0, 12'h100, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      apb.read_expect(unmapped[i], 32'h0, 1);
      apb.write_expect(unmapped[i], 32'h00, 4'hF, 1);
    end
    apb.read_expect(ENABLE, 32'hFF, 0);

    // Illegal words are counted per core; an illegal load still takes its beats
    for (int c = 0; c < 8; c++)
      expected_illegal[c] = 0;
    load_and_store(5, 4);
    dispatch.send(make_word(1, 32, opv(6'b101100, 0, 3, 4, 5)));
    dispatch.send(make_word(1, 32, opv(6'b000010, 1, 3, 4, 5)));
    dispatch.send(make_word(1, 40, opv(6'b000000, 1, 3, 4, 5)));
    dispatch.send(make_word(3, 8, opv(6'b000000, 1, 3, 4, 5)) | (80'h1 << 73));
    dispatch.send(make_word(3, 0, opv(6'b100100, 1, 3, 4, 5)));
    dispatch.send(make_word(5, 16, vle32(4, 0)));
    for (int k = 0; k < 2; k++) begin
      beat = {8{$urandom}};
      load.push({3'd5, 5'd4}, beat);
    end
    dispatch.send(make_word(5, 32, vse32(4)));
    for (int k = 0; k < 4; k++)
      store.expect_beat({3'd5, 5'd4}, loaded[k]);
    load_and_store(5, 4);
    expected_illegal[1] = 3;
    expected_illegal[3] = 1;
    expected_illegal[5] = 1;
    while (!(dispatch.done() && load.done() && store.outstanding() == 0))
      @(posedge strobe);
    wait_idle(8'hFF, 20);
    for (int c = 0; c < 8; c++)
      apb.read_expect(ILLEGAL + 12'(4 * c), 32'(expected_illegal[c]), 0);

    // A load without its beats blocks core 2's head, so STALL[2] moves alone
    for (int c = 0; c < 8; c++)
      read_value(STALL + 12'(4 * c), stalls[c]);
    dispatch.send(make_word(2, 32, vle32(7, 1)));
    strobes(60);
    read_value(IDLE, data);
    if (data[2] !== 0)
      fail($sformatf("IDLE %h shows core 2 idle behind a load waiting for beats", data));
    read_value(STALL + 12'h8, first);
    strobes(100);
    read_value(STALL + 12'h8, second);
    if (first == stalls[2] || second - first < 80)
      fail($sformatf("STALL[2] reads %0d, %0d then %0d while core 2 is blocked", stalls[2], first, second));
    for (int c = 0; c < 8; c++)
      if (c != 2)
        apb.read_expect(STALL + 12'(4 * c), stalls[c], 0);
    for (int k = 0; k < 4; k++) begin
      beat = {8{$urandom}};
      load.push({3'd2, 5'd7}, beat);
      store.expect_beat({3'd2, 5'd7}, beat);
    end
    dispatch.send(make_word(2, 32, vse32(7)));
    while (!(dispatch.done() && load.done() && store.outstanding() == 0))
      @(posedge strobe);
    wait_idle(8'hFF, 20);
    read_value(STALL + 12'h8, first);
    strobes(100);
    apb.read_expect(STALL + 12'h8, first, 0);

    // A disabled core keeps its word without issuing and without stalling
    apb.write_expect(ENABLE, 32'hEF, 4'h1, 0);
    quiet[4] = 1;
    strobes(10);
    load_and_store(4, 9);
    strobes(200);
    apb.read_expect(STALL + 12'h10, 32'h0, 0);
    read_value(IDLE, data);
    if (data[4] !== 0)
      fail($sformatf("IDLE %h shows disabled core 4 idle with queued work", data));
    quiet[4] = 0;
    apb.write_expect(ENABLE, 32'hFF, 4'h1, 0);
    while (!(dispatch.done() && load.done() && store.outstanding() == 0))
      @(posedge strobe);
    strobes(300);
    wait_idle(8'hFF, 20);
    reservation_order();
    for (int c = 0; c < 8; c++)
      fill_queue(c);
    for (int c = 0; c < 8; c++)
      apb.read_expect(ILLEGAL + 12'(4 * c), 32'(expected_illegal[c]), 0);
    pass("");
  endtask

  // Core 2 takes the store reservation alone, so the reservation's round robin
  // last served core 2. Cores 3 and 5 then starve behind it and ask for the
  // reservation in the same cycle once core 2's enable drops. Core 3 is the first
  // requester above core 2, so its store must leave ahead of core 5's.
  task automatic reservation_order();
    int           cores [5] = '{2, 2, 2, 3, 5};
    int           registers [5] = '{10, 11, 12, 10, 10};
    logic [255:0] contents [5][4];
    logic [7:0]   tag;
    int           order [$];
    int           seen [8];
    int           first [8];

    // Known contents of the stored registers
    for (int r = 0; r < 5; r++) begin
      tag = {3'(cores[r]), 5'(registers[r])};
      dispatch.send(make_word(cores[r], 32, vle32(registers[r], 1)));
      for (int k = 0; k < 4; k++) begin
        contents[r][k] = {8{$urandom}};
        load.push(tag, contents[r][k]);
      end
    end
    while (!(dispatch.done() && load.done()))
      @(posedge strobe);
    wait_idle(8'hFF, 20);

    // Stores against a full staging
    store.mode = READY_HOLD;
    for (int r = 0; r < 5; r++) begin
      tag = {3'(cores[r]), 5'(registers[r])};

      // Core 2's third store has to hold the reservation before cores 3 and 5 starve
      if (r == 3)
        strobes(60);
      dispatch.send(make_word(cores[r], 32, vse32(registers[r])));
      for (int k = 0; k < 4; k++)
        store.expect_beat(tag, contents[r][k]);
    end
    while (!dispatch.done())
      @(posedge strobe);
    strobes(40);

    // Reservation released by ENABLE
    apb.write_expect(ENABLE, 32'hFB, 4'h1, 0);
    strobes(20);

    // Port order of the stores
    for (int c = 0; c < 8; c++) begin
      seen[c] = 0;
      first[c] = -1;
    end
    store.mode = READY_ALWAYS;
    while (seen[3] < 4 || seen[5] < 4) begin
      @(posedge strobe);
      if (store_valid && store_ready) begin
        if (first[store_tag[7:5]] < 0)
          first[store_tag[7:5]] = order.size();
        seen[store_tag[7:5]]++;
        order.push_back(int'(store_tag[7:5]));
      end
    end
    if (first[3] > first[5])
      fail($sformatf("store reservation served core 5 ahead of core 3 after core 2, cores in port order %p", order));

    // Core 2's held store
    apb.write_expect(ENABLE, 32'hFF, 4'h1, 0);
    while (!(dispatch.done() && store.outstanding() == 0))
      @(posedge strobe);
    wait_idle(8'hFF, 20);
  endtask

  // A disabled core takes back-to-back stores until its head, its 16 queue
  // entries and the dispatch register are full. A word lost or taken twice at
  // the full mark shows up as a wrong store beat once the core is enabled
  // again. Queue space is kept per core, so every core takes a turn.
  task automatic fill_queue(input int core);
    logic [255:0] contents [20][4];
    logic [7:0]   tag;
    logic [31:0]  data;
    int           accepted_before;

    // Twenty registers with known contents
    for (int r = 0; r < 20; r++) begin
      tag = {3'(core), 5'(r)};
      dispatch.send(make_word(core, 32, vle32(r, 1)));
      for (int k = 0; k < 4; k++) begin
        contents[r][k] = {8{$urandom}};
        load.push(tag, contents[r][k]);
      end
    end
    while (!(dispatch.done() && load.done()))
      @(posedge strobe);
    wait_idle(8'hFF, 20);

    // Stores held back by ENABLE
    apb.write_expect(ENABLE, {24'h0, ~8'(1 << core)}, 4'h1, 0);
    quiet[core] = 1;
    strobes(10);
    accepted_before = dispatch.accepted;
    for (int r = 0; r < 20; r++) begin
      tag = {3'(core), 5'(r)};
      dispatch.send(make_word(core, 32, vse32(r)));
      for (int k = 0; k < 4; k++)
        store.expect_beat(tag, contents[r][k]);
    end
    strobes(100);
    if (dispatch.accepted - accepted_before != 18 || disp_ready !== 0 || disp_valid !== 1)
      fail($sformatf("core %0d took %0d words with its queue full, disp_ready %b", core,
                     dispatch.accepted - accepted_before, disp_ready));
    read_value(IDLE, data);
    if (data[core] !== 0)
      fail($sformatf("IDLE %h shows core %0d idle with a word waiting in the dispatch register", data, core));

    quiet[core] = 0;
    apb.write_expect(ENABLE, 32'hFF, 4'h1, 0);
    while (!(dispatch.done() && store.outstanding() == 0))
      @(posedge strobe);
    strobes(100);
    wait_idle(8'hFF, 20);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    rst_n = 0;
    apb_rst_n = 0;
    ignore = 1;
    quiet = '0;
    latency_armed = 0;
    latency_waiting = 0;
    latency_count = 0;
    latency_max = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("stall_limit=%d", stall_limit))
      stall_limit = 5000;
    lanes = 2;
    if ($value$plusargs("lanes=%d", lanes)) begin
      store.lanes = lanes;
      result.lanes = lanes;
    end
    if (!$value$plusargs("writeback_core=%d", writeback_core))
      writeback_core = -1;
    if (!$value$plusargs("max_writeback_lag=%d", max_writeback_lag))
      max_writeback_lag = 1000000;
    for (int r = 0; r < 32; r++)
      reduction_sent[r] = -1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
    trace = $test$plusargs("trace");
    dispatch.random_gaps = $test$plusargs("disp_random");
    load.random_order = $test$plusargs("load_random");
    load.slow = $test$plusargs("load_slow");
    if ($test$plusargs("store_random"))
      store.mode = READY_RANDOM;
    if ($test$plusargs("store_stretch"))
      store.mode = READY_STRETCH;

    reset_all();

    case (test)
      "workload":  run_throughput(1);
      "peak":      run_throughput(0);
      "latency":   run_latency();
      "enables":   run_enables();
      "clkreset":  run_clkreset();
      "apbreset":  run_apbreset();
      "apb":       run_apb();
      "mixed", "reduction", "vledges", "loads", "stores", "small":
                   run_plain();
      default:     fail({"unknown test ", test});
    endcase
  end

endmodule
