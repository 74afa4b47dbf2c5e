// -----------------------------------------------------------------------------
// vpu_tb_result.sv : reduction result checker of the testbench
// -----------------------------------------------------------------------------

module vpu_tb_result (
  input  logic        strobe,
  input  logic        rst_n,
  input  logic        ignore,
  input  logic [7:0]  quiet,
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic [7:0]  result_tag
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

  localparam int DEPTH = 65536;

  // Reduction order, and so the expected values, depend on the lanes per slice
  int lanes = 2;

  logic [39:0] entries [0:DEPTH];
  logic [39:0] expected [8][$];
  int          checked [8];
  int          received;

  // ---------------------------------------------------------------------------
  // Expectations
  // ---------------------------------------------------------------------------

  task automatic load_case(input string directory);
    int    handle;
    int    count;
    string path;
    path = {directory, lanes == 1 ? "/result_lanes1.hex" : "/result.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    entries[0] = '0;
    $readmemh(path, entries);
    count = int'(entries[0]);
    if (count < 0 || count > DEPTH) begin
      fail($sformatf("%s holds %0d results, the bench takes up to %0d", path, count, DEPTH));
    end
    for (int i = 1; i <= count; i++)
      expected[entries[i][39:37]].push_back(entries[i]);
  endtask

  task automatic clear();
    for (int c = 0; c < 8; c++)
      expected[c].delete();
  endtask

  function automatic int outstanding();
    int sum;
    sum = 0;
    for (int c = 0; c < 8; c++)
      sum += expected[c].size();
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge strobe) begin
    logic [39:0] want;
    int          core;
    if (result_valid && rst_n && !ignore) begin
      core = int'(result_tag[7:5]);
      if (quiet[core]) begin
        fail($sformatf("result tag %h from disabled core %0d", result_tag, core));
      end
      if (expected[core].size() == 0) begin
        fail($sformatf("unexpected result tag %h data %h", result_tag, result_data));
      end
      want = expected[core].pop_front();
      if (result_tag !== want[39:32] || result_data !== want[31:0]) begin
        fail($sformatf("result %0d of core %0d differs: tag got %h expected %h, data got %h expected %h",
                       checked[core], core, result_tag, want[39:32], result_data, want[31:0]));
      end
      checked[core]++;
      received++;
    end
  end

endmodule
