// -----------------------------------------------------------------------------
// fourstate_tb.sv : control outputs known after reset from X
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module fourstate_tb;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  localparam int CLK_HALF = 625;
  localparam int APB_HALF = 5000;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  // Data inputs stay unknown whenever their valid is low
  logic         disp_valid = 1'b0;
  logic         disp_ready;
  logic [79:0]  disp_data = 'x;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [255:0] load_data = 'x;
  logic [7:0]   load_tag = 'x;
  logic         store_valid;
  logic         store_ready = 1'b0;
  logic [255:0] store_data;
  logic [7:0]   store_tag;
  logic         result_valid;
  logic [31:0]  result_data;
  logic [7:0]   result_tag;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [3:0]   apb_pstrb = 'x;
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
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  int checks = 0;
  int unknown = 0;
  int stores = 0;
  int results = 0;
  int accesses = 0;
  logic clk_checked = 1'b0;
  logic apb_checked = 1'b0;

  task automatic known(input logic [7:0] value, input string name);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("fourstate: %s is %0b at %0t ps", name, value, $time);
      end
    end
  endtask

  // Outputs are sampled half a cycle after the edge that set them
  always @(negedge clk) begin
    if (clk_checked) begin
      known(disp_ready, "disp_ready");
      known(load_ready, "load_ready");
      known(store_valid, "store_valid");
      known(result_valid, "result_valid");
      if (store_valid === 1'b1) begin
        known(store_tag, "store_tag");
      end
      if (result_valid === 1'b1) begin
        known(result_tag, "result_tag");
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checked) begin
      known(apb_pready, "apb_pready");
      known(apb_pslverr, "apb_pslverr");
    end
  end

  always @(posedge clk) begin
    if (clk_checked && store_valid === 1'b1 && store_ready) begin
      stores++;
    end
    if (clk_checked && result_valid === 1'b1) begin
      results++;
    end
  end

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------

  function automatic logic [79:0] word(input logic [31:0] instruction, input logic [5:0] vl);
    return {7'd0, vl, 3'd0, 32'd0, instruction};
  endfunction

  function automatic logic [31:0] vle32(input logic [4:0] vd);
    return {6'b000000, 1'b1, 5'd0, 5'd0, 3'b110, vd, 7'b0000111};
  endfunction

  function automatic logic [31:0] vse32(input logic [4:0] vs3);
    return {6'b000000, 1'b1, 5'd0, 5'd0, 3'b110, vs3, 7'b0100111};
  endfunction

  function automatic logic [31:0] vfadd_vv(input logic [4:0] vd, input logic [4:0] vs2, input logic [4:0] vs1);
    return {6'b000000, 1'b1, vs2, vs1, 3'b001, vd, 7'b1010111};
  endfunction

  function automatic logic [31:0] vfredusum_vs(input logic [4:0] vd, input logic [4:0] vs2, input logic [4:0] vs1);
    return {6'b000001, 1'b1, vs2, vs1, 3'b001, vd, 7'b1010111};
  endfunction

  // ---------------------------------------------------------------------------
  // Port drivers
  // ---------------------------------------------------------------------------

  task automatic dispatch(input logic [79:0] data);
    @(negedge clk);
    disp_valid = 1'b1;
    disp_data  = data;
    @(posedge clk);
    while (disp_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    disp_valid = 1'b0;
    disp_data  = 'x;
  endtask

  task automatic load_beat(input logic [4:0] vd, input logic [255:0] data);
    @(negedge clk);
    load_valid = 1'b1;
    load_data  = data;
    load_tag   = {3'd0, vd};
    @(posedge clk);
    while (load_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    load_valid = 1'b0;
    load_data  = 'x;
    load_tag   = 'x;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = 4'hF;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) begin
      @(posedge apb_clk);
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;
    apb_pstrb   = 'x;
    accesses++;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets low for four APB cycles
  initial begin
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    apb_checked = 1'b1;
  end

  initial begin
    repeat (34) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    clk_checked = 1'b1;

    // Idle, with store_ready low so that an unreset store_valid stays unknown
    repeat (40) @(negedge clk);
    store_ready = 1'b1;

    // Two loads, an add, a store and a reduction of eight elements
    dispatch(word(vle32(5'd1), 6'd8));
    load_beat(5'd1, {8{32'h3F800000}});
    dispatch(word(vle32(5'd2), 6'd8));
    load_beat(5'd2, {8{32'h40000000}});
    dispatch(word(vfadd_vv(5'd3, 5'd2, 5'd1), 6'd8));
    dispatch(word(vse32(5'd3), 6'd8));
    dispatch(word(vfredusum_vs(5'd4, 5'd2, 5'd1), 6'd8));
    repeat (120) @(negedge clk);
  end

  initial begin
    repeat (8) @(negedge apb_clk);
    apb_access(1'b1, 12'h000, 32'h000000FF);
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b0, 12'h040, 32'd0);
    apb_access(1'b0, 12'h3FC, 32'd0);
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  initial begin
    #(800000);
    if (unknown == 0 && stores == 1 && results == 1 && accesses == 4) begin
      $display("fourstate: PASS, %0d samples of control outputs, 0 unknown, traffic complete", checks);
      $finish;
    end
    $display("fourstate: FAIL, %0d of %0d samples unknown, %0d store beats, %0d results, %0d APB accesses (1, 1, 4 expected)",
             unknown, checks, stores, results, accesses);
    $fatal(1);
  end

endmodule
