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

  // ---------------------------------------------------------------------------
  // Failure
  // ---------------------------------------------------------------------------

  // $finish lets the rest of the time step run, so the failing process stops
  // here and the run task checks the flag before it reports a pass.
  bit failed;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    failed = 1;
    $finish;
    wait (!failed);
  endtask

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
      fail($sformatf("clk domain in reset but disp_ready %b load_ready %b store_valid %b result_valid %b",
                     disp_ready, load_ready, store_valid, result_valid));
    end
    if (reset_seen) begin
      if ($isunknown({disp_ready, load_ready, store_valid, result_valid})) begin
        fail($sformatf("unknown control output disp_ready %b load_ready %b store_valid %b result_valid %b",
                       disp_ready, load_ready, store_valid, result_valid));
      end
      if (store_valid && $isunknown({store_tag, store_data})) begin
        fail($sformatf("unknown store beat tag %h data %h", store_tag, store_data));
      end
      if (result_valid && $isunknown({result_tag, result_data})) begin
        fail($sformatf("unknown result tag %h data %h", result_tag, result_data));
      end
    end
  end

  always @(posedge apb_strobe) begin
    if (apb_low_edges >= 2 && apb_pready !== 0) begin
      fail($sformatf("apb_pready %b while apb_rst_n is low", apb_pready));
    end
    if (apb_reset_seen && $isunknown(apb_pready)) begin
      fail("unknown apb_pready");
    end
    if (apb_reset_seen && apb_pready && $isunknown({apb_pslverr, apb_prdata})) begin
      fail($sformatf("unknown apb_pslverr %b or apb_prdata %h", apb_pslverr, apb_prdata));
    end
  end

endmodule
