// -----------------------------------------------------------------------------
// vpu_top_stress_tb.sv : random traffic test of the top level
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module vpu_top_stress_tb;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  localparam int CLK_HALF = 625;
  localparam int APB_HALF = 5000;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [79:0]  disp_data = '0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [255:0] load_data = '0;
  logic [7:0]   load_tag = '0;
  logic         store_valid;
  logic         store_ready = 1'b1;
  logic [255:0] store_data;
  logic [7:0]   store_tag;
  logic         result_valid;
  logic [31:0]  result_data;
  logic [7:0]   result_tag;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  scan_out;

  always #(CLK_HALF) clk = !clk;
  always #(APB_HALF) apb_clk = !apb_clk;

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
    .apb_pprot    (3'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Cycle count and checks
  // ---------------------------------------------------------------------------

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int dispatch_edge = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Completion tokens of the four slices arrive together
  always @(posedge clk) begin
    if (rst_n && dut.slice_done_valid != '0) begin
      check(dut.slice_done_valid == '1, "tokens of the four slices in one cycle");
    end
  end

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] fp(input int value);
    shortreal x;
    x = shortreal'(value);
    return $shortrealtobits(x);
  endfunction

  function automatic logic [79:0] word(input logic [31:0] instruction, input logic [2:0] core, input logic [5:0] vl,
                                       input logic [31:0] scalar);
    return {7'd0, vl, core, scalar, instruction};
  endfunction

  function automatic logic [31:0] vle32(input logic [4:0] vd);
    return {6'b000000, 1'b1, 5'd0, 5'd1, 3'b110, vd, 7'b0000111};
  endfunction

  function automatic logic [31:0] vle32_masked(input logic [4:0] vd);
    return {6'b000000, 1'b0, 5'd0, 5'd1, 3'b110, vd, 7'b0000111};
  endfunction

  function automatic logic [31:0] vfadd_vv(input logic [4:0] vd, input logic [4:0] vs2, input logic [4:0] vs1);
    return {6'b000000, 1'b1, vs2, vs1, 3'b001, vd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vfadd_vf(input logic [4:0] vd, input logic [4:0] vs2);
    return {6'b000000, 1'b1, vs2, 5'd3, 3'b101, vd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vse32(input logic [4:0] vs3);
    return {6'b000000, 1'b1, 5'd0, 5'd1, 3'b110, vs3, 7'b0100111};
  endfunction

  function automatic logic [31:0] vfmacc_vv(input logic [4:0] vd, input logic [4:0] vs1, input logic [4:0] vs2);
    return {6'b101100, 1'b1, vs2, vs1, 3'b001, vd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vfredusum_vs(input logic [4:0] vd, input logic [4:0] vs2, input logic [4:0] vs1);
    return {6'b000001, 1'b1, vs2, vs1, 3'b001, vd, 7'b1010111};
  endfunction

  // ---------------------------------------------------------------------------
  // Port drivers
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, a handshake completes on the next rising edge
  task automatic dispatch(input logic [79:0] data);
    @(negedge clk);
    disp_valid = 1'b1;
    disp_data  = data;
    while (!disp_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    dispatch_edge = cycle;
    disp_valid    = 1'b0;
  endtask

  task automatic load_beat(input logic [2:0] core, input logic [4:0] vd, input logic [255:0] data);
    @(negedge clk);
    load_valid = 1'b1;
    load_data  = data;
    load_tag   = {core, vd};
    while (!load_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  task automatic load_register(input logic [2:0] core, input logic [4:0] vd, input int first, input int step);
    logic [255:0] beat;
    dispatch(word(vle32(vd), core, 6'd32, 32'd0));
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(first + step * (8 * k + j));
      end
      load_beat(core, vd, beat);
    end
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_clk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    logic        error;
    value = '0;
    while (value[7:0] != 8'hFF) begin
      apb_access(1'b0, 12'h004, 32'd0, value, error);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Store and result monitors
  // ---------------------------------------------------------------------------

  // Store beats are checked per core, cores may interleave
  logic [263:0] store_expected [8][$];

  function automatic int store_pending();
    int total = 0;
    for (int c = 0; c < 8; c++) begin
      total += store_expected[c].size();
    end
    return total;
  endfunction

  task automatic expect_store(input logic [2:0] core, input logic [4:0] vs3, input logic [255:0] data);
    store_expected[core].push_back({core, vs3, data});
  endtask

  always @(negedge clk) begin
    if (store_valid && store_ready) begin
      if (store_expected[store_tag[7:5]].size() == 0) begin
        check(1'b0, "unexpected store beat");
      end else begin
        check({store_tag, store_data} == store_expected[store_tag[7:5]].pop_front(), "store beat");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reduction results, per core
  // ---------------------------------------------------------------------------

  logic [39:0] result_expected [8][$];

  always @(negedge clk) begin
    if (result_valid) begin
      if (result_expected[result_tag[7:5]].size() == 0) begin
        check(1'b0, "unexpected result");
      end else begin
        check({result_tag, result_data} == result_expected[result_tag[7:5]].pop_front(), "result");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Programs
  // ---------------------------------------------------------------------------

  // Element values stay small integers, so every sum is exact whatever the order
  localparam int PROGRAM_LENGTH = 150;

  logic [79:0]  program_word [8][$];
  int           program_beats [8][$];
  logic [255:0] beat_queue [8][$];
  int           model [8][32][32];
  int           illegal_expected [8];
  int           total;

  task automatic add_load_beats(input int core, input int vd, input int vl, input logic legal);
    logic [255:0] data;
    for (int k = 0; k < (vl + 7) / 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        automatic int value = $urandom_range(0, 100);
        if (legal && 8 * k + j < vl) begin
          model[core][vd][8 * k + j] = value;
        end
        data[32*j +: 32] = fp(value);
      end
      beat_queue[core].push_back(data);
    end
  endtask

  task automatic generate_program(input int core);
    logic [79:0]  data;
    logic [255:0] expected;
    int           kind;
    int           vd;
    int           vs1;
    int           vs2;
    int           vl;
    int           scalar;
    int           sum;
    int           beats;
    logic         too_large;

    // Every register read later is loaded first
    for (int r = 0; r < 8; r++) begin
      add_load_beats(core, r, 32, 1'b1);
      program_word[core].push_back(word(vle32(5'(r)), 3'(core), 6'd32, 32'd0));
      program_beats[core].push_back(4);
    end

    for (int i = 0; i < PROGRAM_LENGTH; i++) begin
      kind  = $urandom_range(0, 9);
      vd    = $urandom_range(0, 7);
      vs1   = $urandom_range(0, 7);
      vs2   = $urandom_range(0, 7);
      vl    = $urandom_range(0, 10) == 0 ? 0 : $urandom_range(1, 32);
      beats = 0;

      case (kind)
        0, 1: begin
          data  = word(vle32(5'(vd)), 3'(core), 6'(vl), 32'd0);
          beats = (vl + 7) / 8;
          add_load_beats(core, vd, vl, 1'b1);
        end

        2, 3: begin
          data = word(vse32(5'(vd)), 3'(core), 6'(vl), 32'd0);
          for (int k = 0; k < (vl + 7) / 8; k++) begin
            for (int j = 0; j < 8; j++) begin
              expected[32*j +: 32] = fp(model[core][vd][8 * k + j]);
            end
            expect_store(3'(core), 5'(vd), expected);
          end
        end

        4, 5, 6: begin
          scalar = $urandom_range(0, 3);
          data   = word(vfadd_vf(5'(vd), 5'(vs2)), 3'(core), 6'(vl), fp(scalar));
          for (int e = 0; e < vl; e++) begin
            model[core][vd][e] = model[core][vs2][e] + scalar;
          end
        end

        7: begin
          too_large = 1'b0;
          for (int e = 0; e < 32; e++) begin
            if (model[core][vs2][e] + model[core][vs1][e] > (1 << 19)) begin
              too_large = 1'b1;
            end
          end
          if (too_large) begin
            vs1 = vs2;
          end
          data = word(vfadd_vv(5'(vd), 5'(vs2), 5'(vs1)), 3'(core), 6'(vl), 32'd0);
          if (too_large) begin
            data = word(vfadd_vf(5'(vd), 5'(vs2)), 3'(core), 6'(vl), fp(0));
          end
          for (int e = 0; e < vl; e++) begin
            model[core][vd][e] = too_large ? model[core][vs2][e] : model[core][vs2][e] + model[core][vs1][e];
          end
        end

        8: begin
          data = word(vfredusum_vs(5'(vd), 5'(vs2), 5'(vs1)), 3'(core), 6'(vl), 32'd0);
          if (vl != 0) begin
            sum = model[core][vs1][0];
            for (int e = 0; e < vl; e++) begin
              sum += model[core][vs2][e];
            end
            model[core][vd][0] = sum;
            result_expected[core].push_back({3'(core), 5'(vd), fp(sum)});
          end
        end

        // Illegal: a masked load that still drains its beats, or another opcode
        default: begin
          if ($urandom_range(0, 1) == 0) begin
            data  = word(vle32_masked(5'(vd)), 3'(core), 6'(vl), 32'd0);
            beats = (vl + 7) / 8;
            add_load_beats(core, vd, vl, 1'b0);
          end else begin
            data = word(32'h0000_0013, 3'(core), 6'(vl), 32'd0);
          end
          illegal_expected[core]++;
        end
      endcase

      program_word[core].push_back(data);
      program_beats[core].push_back(beats);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Load beats, released once their load is accepted
  // ---------------------------------------------------------------------------

  int   released [8];
  int   beat_core;
  logic beat_taken;

  always @(posedge clk) begin
    beat_taken = load_valid && load_ready;
    if (beat_taken) begin
      void'(beat_queue[beat_core].pop_front());
      released[beat_core]--;
    end
  end

  always @(negedge clk) begin
    if (!load_valid || beat_taken) begin
      load_valid = 1'b0;
      if ($urandom_range(0, 3) != 0) begin
        beat_core = $urandom_range(0, 7);
        if (released[beat_core] > 0) begin
          load_valid = 1'b1;
          load_data  = beat_queue[beat_core][0];
          load_tag   = {3'(beat_core), 5'd0};
        end
      end
    end
  end

  // Random back-pressure on the store port
  always @(negedge clk) begin
    store_ready = $urandom_range(0, 2) != 0;
  end

  // ---------------------------------------------------------------------------
  // Dispatch in random core order, enables toggled meanwhile
  // ---------------------------------------------------------------------------

  logic toggle_start = 1'b0;
  logic toggle_done = 1'b0;

  task automatic dispatch_all();
    int core;
    int left;
    int beats;
    logic [79:0] data;
    left = total;
    while (left > 0) begin
      core = $urandom_range(0, 7);
      if (program_word[core].size() != 0) begin
        data  = program_word[core].pop_front();
        beats = program_beats[core].pop_front();
        dispatch(data);
        released[core] += beats;
        left--;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    wait (toggle_start);
    repeat (20) begin
      repeat ($urandom_range(50, 300)) @(negedge clk);
      apb_access(1'b1, 12'h000, 32'($urandom_range(0, 255)), value, error);
      repeat ($urandom_range(20, 100)) @(negedge clk);
      apb_access(1'b1, 12'h000, 32'hFF, value, error);
    end
    toggle_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] value;
  logic        error;

  initial begin
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);

    total = 0;
    for (int c = 0; c < 8; c++) begin
      generate_program(c);
      total += program_word[c].size();
    end

    toggle_start = 1'b1;
    dispatch_all();
    wait (toggle_done);
    wait_idle();
    repeat (20) @(negedge clk);

    check(store_pending() == 0, "all store beats seen");
    for (int c = 0; c < 8; c++) begin
      check(result_expected[c].size() == 0, "all results seen");
      apb_access(1'b0, 12'(12'h080 + 4 * c), 32'd0, value, error);
      check(value == 32'(illegal_expected[c]) && !error, "ILLEGAL count");
    end

    if (errors == 0) begin
      $display("PASS vpu top stress test, %0d instructions, %0d checks in %0d cycles", total, checks, cycle);
    end else begin
      $display("FAIL vpu top stress test, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL timeout");
    $finish;
  end

endmodule
