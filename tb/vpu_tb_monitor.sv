// -----------------------------------------------------------------------------
// vpu_tb_monitor.sv : reset and unknown-value checks on the outputs
// -----------------------------------------------------------------------------

module vpu_tb_monitor (
  input  logic         clk,
  input  logic         strobe,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_strobe,
  input  logic         apb_rst_n,
  input  logic         disp_ready,
  input  logic         load_ready,
  input  logic         store_valid,
  input  logic [255:0] store_data,
  input  logic [7:0]   store_tag,
  input  logic         result_valid,
  input  logic [31:0]  result_data,
  input  logic [7:0]   result_tag,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  input  logic [31:0]  apb_prdata
);

  // Edges at which each reset was seen low, in a row
  int low_edges;
  int apb_low_edges;
  bit reset_seen;
  bit apb_reset_seen;

  always @(posedge clk) begin
    if (!rst_n)
      low_edges++;
    else
      low_edges = 0;
    if (low_edges >= 2)
      reset_seen = 1;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_low_edges++;
    else
      apb_low_edges = 0;
    if (apb_low_edges >= 2)
      apb_reset_seen = 1;
  end

  // A synchronous reset is allowed one port register before it acts, so the check
  // starts with the second edge that saw it low.
  always @(posedge strobe) begin
    if (low_edges >= 2 && (disp_ready !== 0 || load_ready !== 0 || store_valid !== 0 || result_valid !== 0)) begin
      $display("BENCH FAIL: clk domain in reset but disp_ready %b load_ready %b store_valid %b result_valid %b",
               disp_ready, load_ready, store_valid, result_valid);
      $finish;
    end
    if (reset_seen) begin
      if ($isunknown({disp_ready, load_ready, store_valid, result_valid})) begin
        $display("BENCH FAIL: unknown control output disp_ready %b load_ready %b store_valid %b result_valid %b",
                 disp_ready, load_ready, store_valid, result_valid);
        $finish;
      end
      if (store_valid && $isunknown({store_tag, store_data})) begin
        $display("BENCH FAIL: unknown store beat tag %h data %h", store_tag, store_data);
        $finish;
      end
      if (result_valid && $isunknown({result_tag, result_data})) begin
        $display("BENCH FAIL: unknown result tag %h data %h", result_tag, result_data);
        $finish;
      end
    end
  end

  always @(posedge apb_strobe) begin
    if (apb_low_edges >= 2 && apb_pready !== 0) begin
      $display("BENCH FAIL: apb_pready %b while apb_rst_n is low", apb_pready);
      $finish;
    end
    if (apb_reset_seen && $isunknown(apb_pready)) begin
      $display("BENCH FAIL: unknown apb_pready");
      $finish;
    end
    if (apb_reset_seen && apb_pready && $isunknown({apb_pslverr, apb_prdata})) begin
      $display("BENCH FAIL: unknown apb_pslverr %b or apb_prdata %h", apb_pslverr, apb_prdata);
      $finish;
    end
  end

endmodule
