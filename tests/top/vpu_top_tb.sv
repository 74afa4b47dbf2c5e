// -----------------------------------------------------------------------------
// vpu_top_tb.sv : smoke test of the top level
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module vpu_top_tb;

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
  int           store_latency = -1;
  int           measure_edge = -1;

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

  int store_core_log [$];
  logic store_toggle = 1'b0;

  // Random back-pressure on the store port
  always @(negedge clk) begin
    if (store_toggle) begin
      store_ready = 1'($urandom_range(0, 1));
    end
  end

  int reserve_cycles = 0;

  always @(posedge clk) begin
    if (dut.u_issue.reserve_valid) begin
      reserve_cycles++;
    end
  end

  always @(negedge clk) begin
    if (store_valid && store_ready) begin
      store_core_log.push_back(int'(store_tag[7:5]));
      if (store_expected[store_tag[7:5]].size() == 0) begin
        check(1'b0, "unexpected store beat");
      end else begin
        check({store_tag, store_data} == store_expected[store_tag[7:5]].pop_front(), "store beat");
      end
    end
  end

  // First rising edge with store_valid high after the measured handshake
  always @(negedge clk) begin
    if (measure_edge >= 0 && store_valid) begin
      store_latency = cycle - measure_edge;
      measure_edge  = -1;
    end
  end

  logic [31:0] result_expected [$];
  logic [7:0]  result_tag_expected [$];

  always @(negedge clk) begin
    if (result_valid) begin
      if (result_expected.size() == 0) begin
        check(1'b0, "unexpected result");
      end else begin
        check(result_data == result_expected.pop_front(), "result data");
        check(result_tag == result_tag_expected.pop_front(), "result tag");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0]  value;
  logic         error;
  logic [255:0] beat;
  int           sum;

  initial begin
    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);

    // Register port
    apb_access(1'b0, 12'h000, 32'd0, value, error);
    check(value == 32'hFF && !error, "ENABLE reset value");
    apb_access(1'b0, 12'h004, 32'd0, value, error);
    check(value == 32'hFF && !error, "IDLE after reset");
    apb_access(1'b1, 12'h000, 32'h0000_00A5, value, error);
    check(!error, "ENABLE write");
    apb_access(1'b0, 12'h000, 32'd0, value, error);
    check(value == 32'hA5, "ENABLE read back");
    apb_access(1'b1, 12'h000, 32'h0000_00FF, value, error);
    apb_access(1'b1, 12'h004, 32'd0, value, error);
    check(error, "write to IDLE is an error");
    apb_access(1'b0, 12'h100, 32'd0, value, error);
    check(error && value == 32'd0, "unmapped read is an error");

    // v1 = 1, 2, 3 ..., v2 = 2.0, v3 = 1.0, then v3 = v1 * v2 + v3
    load_register(3'd0, 5'd1, 1, 1);
    load_register(3'd0, 5'd2, 2, 0);
    load_register(3'd0, 5'd3, 1, 0);
    dispatch(word(vfmacc_vv(5'd3, 5'd1, 5'd2), 3'd0, 6'd32, 32'd0));

    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(2 * (8 * k + j) + 3);
      end
      expect_store(3'd0, 5'd3, beat);
    end
    dispatch(word(vse32(5'd3), 3'd0, 6'd32, 32'd0));

    // v4[0] = v2[0] + sum of v3
    sum = 2;
    for (int i = 0; i < 32; i++) begin
      sum += 2 * i + 3;
    end
    result_expected.push_back(fp(sum));
    result_tag_expected.push_back({3'd0, 5'd4});
    dispatch(word(vfredusum_vs(5'd4, 5'd3, 5'd2), 3'd0, 6'd32, 32'd0));
    wait_idle();
    check(store_pending() == 0, "all store beats seen");
    check(result_expected.size() == 0, "reduction result seen");

    // Uncontended store of v1 on an idle pool
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(8 * k + j + 1);
      end
      expect_store(3'd0, 5'd1, beat);
    end
    dispatch(word(vse32(5'd1), 3'd0, 6'd32, 32'd0));
    measure_edge = dispatch_edge;
    wait_idle();
    check(store_latency > 0 && store_latency <= 13, "store latency within 13 cycles");
    $display("FIGURE store_latency_cycles %0d", store_latency);

    // Illegal word retires and counts
    dispatch(word(32'h0000_0000, 3'd2, 6'd8, 32'd0));
    wait_idle();
    apb_access(1'b0, 12'h088, 32'd0, value, error);
    check(value == 32'd1 && !error, "ILLEGAL[2] counts one");
    apb_access(1'b0, 12'h080, 32'd0, value, error);
    check(value == 32'd0 && !error, "ILLEGAL[0] stays zero");
    apb_access(1'b0, 12'h040, 32'd0, value, error);
    $display("STALL[0] = %0d", value);

    // Illegal load drains its two beats, the next load gets its own data
    dispatch(word(vle32_masked(5'd5), 3'd1, 6'd16, 32'd0));
    load_beat(3'd1, 5'd5, {8{32'hDEAD_BEEF}});
    load_beat(3'd1, 5'd5, {8{32'hDEAD_BEEF}});
    load_register(3'd1, 5'd5, 100, 1);
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(100 + 8 * k + j);
      end
      expect_store(3'd1, 5'd5, beat);
    end
    dispatch(word(vse32(5'd5), 3'd1, 6'd32, 32'd0));
    wait_idle();
    check(store_pending() == 0, "store after an illegal load");
    apb_access(1'b0, 12'h084, 32'd0, value, error);
    check(value == 32'd1, "ILLEGAL[1] counts the illegal load");

    // A disabled core still takes words and beats but does not issue
    apb_access(1'b1, 12'h000, 32'h0000_00FB, value, error);
    repeat (4) @(negedge clk);
    load_register(3'd2, 5'd6, 200, 2);
    repeat (20) @(negedge clk);
    apb_access(1'b0, 12'h004, 32'd0, value, error);
    check(value[7:0] == 8'hFB, "IDLE shows the disabled core busy");
    apb_access(1'b0, 12'h048, 32'd0, value, error);
    check(value == 32'd0, "STALL[2] does not count while disabled");
    apb_access(1'b1, 12'h000, 32'h0000_00FF, value, error);
    wait_idle();

    // vl = 0 retires without any effect
    dispatch(word(vfadd_vv(5'd1, 5'd2, 5'd2), 3'd0, 6'd0, 32'd0));
    load_register(3'd3, 5'd7, 300, 1);
    wait_idle();

    // Back-to-back reductions on one register, then a reader of it
    load_register(3'd4, 5'd1, 1, 1);
    load_register(3'd4, 5'd2, 2, 0);
    load_register(3'd4, 5'd3, 1, 0);
    result_expected.push_back(fp(530));
    result_tag_expected.push_back({3'd4, 5'd3});
    result_expected.push_back(fp(563));
    result_tag_expected.push_back({3'd4, 5'd3});
    dispatch(word(vfredusum_vs(5'd3, 5'd1, 5'd2), 3'd4, 6'd32, 32'd0));
    dispatch(word(vfredusum_vs(5'd3, 5'd3, 5'd2), 3'd4, 6'd32, 32'd0));
    dispatch(word(vfadd_vv(5'd4, 5'd3, 5'd3), 3'd4, 6'd32, 32'd0));
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(8 * k + j == 0 ? 1126 : 2);
      end
      expect_store(3'd4, 5'd4, beat);
    end
    dispatch(word(vse32(5'd4), 3'd4, 6'd32, 32'd0));
    wait_idle();
    check(result_expected.size() == 0, "both reductions seen");
    check(store_pending() == 0, "reader of the reduced register");

    // Stores held back by store_ready: the starved store of core 2 goes before
    // the smaller one of core 3 that arrived after it
    store_ready = 1'b0;
    store_core_log.delete();
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(8 * k + j + 1);
      end
      expect_store(3'd0, 5'd1, beat);
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(100 + 8 * k + j);
      end
      expect_store(3'd1, 5'd5, beat);
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(200 + 2 * (8 * k + j));
      end
      expect_store(3'd2, 5'd6, beat);
    end
    for (int j = 0; j < 8; j++) begin
      beat[32*j +: 32] = fp(300 + j);
    end
    expect_store(3'd3, 5'd7, beat);
    dispatch(word(vse32(5'd1), 3'd0, 6'd32, 32'd0));
    dispatch(word(vse32(5'd5), 3'd1, 6'd32, 32'd0));
    dispatch(word(vse32(5'd6), 3'd2, 6'd32, 32'd0));
    repeat (10) @(negedge clk);
    dispatch(word(vse32(5'd7), 3'd3, 6'd7, 32'd0));
    repeat (60) @(negedge clk);
    store_toggle = 1'b1;
    wait_idle();
    store_toggle = 1'b0;
    @(negedge clk);
    store_ready = 1'b1;
    check(store_pending() == 0, "all held stores seen");
    check(store_core_log.size() == 13 && store_core_log[12] == 3, "reserved store before the later small one");
    check(reserve_cycles > 0, "store reservation taken");
    $display("store reservation held for %0d cycles", reserve_cycles);

    // Clock reset alone: counter reads fail at once, ENABLE keeps its value
    apb_access(1'b1, 12'h000, 32'h0000_007F, value, error);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (40) @(negedge clk);
    apb_access(1'b0, 12'h088, 32'd0, value, error);
    check(error && value == 32'd0, "counter read during clk reset");
    apb_access(1'b0, 12'h000, 32'd0, value, error);
    check(value == 32'h7F && !error, "ENABLE kept through clk reset");
    @(negedge clk);
    rst_n = 1'b1;

    // Traffic from the first cycle after the clk reset
    load_register(3'd5, 5'd9, 7, 3);
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 8; j++) begin
        beat[32*j +: 32] = fp(7 + 3 * (8 * k + j));
      end
      expect_store(3'd5, 5'd9, beat);
    end
    dispatch(word(vse32(5'd9), 3'd5, 6'd32, 32'd0));
    apb_access(1'b0, 12'h088, 32'd0, value, error);
    check(value == 32'd0 && !error, "counter cleared by clk reset");
    wait_idle();
    check(store_pending() == 0, "store after the clk reset");

    // APB reset alone: ENABLE returns to all ones, the clk side keeps going
    apb_access(1'b1, 12'h000, 32'h0000_000F, value, error);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (3) @(negedge apb_clk);
    check(!apb_pready, "pready low during APB reset");
    apb_rst_n = 1'b1;
    apb_access(1'b0, 12'h004, 32'd0, value, error);
    check(value == 32'hFF && !error, "IDLE read right after APB reset");
    apb_access(1'b0, 12'h000, 32'd0, value, error);
    check(value == 32'hFF && !error, "ENABLE after APB reset");

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("PASS vpu top smoke test, %0d checks in %0d cycles", checks, cycle);
    end else begin
      $display("FAIL vpu top smoke test, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL timeout");
    $finish;
  end

endmodule
