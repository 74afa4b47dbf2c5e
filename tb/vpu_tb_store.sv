// -----------------------------------------------------------------------------
// vpu_tb_store.sv : store data sink and checker of the testbench
// -----------------------------------------------------------------------------

module vpu_tb_store (
  input  logic         clk,
  input  logic         strobe,
  input  logic         rst_n,
  input  logic         ignore,
  input  logic [7:0]   quiet,
  input  logic         store_valid,
  output logic         store_ready,
  input  logic [255:0] store_data,
  input  logic [7:0]   store_tag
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

  localparam int ALWAYS  = 0;
  localparam int RANDOM  = 1;
  localparam int STRETCH = 2;
  localparam int HOLD    = 3;

  logic [263:0] entries [0:DEPTH];
  logic [263:0] expected [8][$];
  int           checked [8];
  int           mode;
  int           received;
  int           longest_low;

  // Ready pattern state
  int           low_left;
  int           high_left;
  int           low_run;

  // Previous cycle, for the hold rule
  bit           held;
  logic [255:0] held_data;
  logic [7:0]   held_tag;

  initial begin
    store_ready = 0;
    mode = ALWAYS;
  end

  // ---------------------------------------------------------------------------
  // Expectations
  // ---------------------------------------------------------------------------

  task automatic load_case(input string directory);
    int    handle;
    int    count;
    string path;
    path = {directory, lanes == 1 ? "/store_lanes1.hex" : "/store.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    entries[0] = '0;
    $readmemh(path, entries);
    count = int'(entries[0]);
    if (count < 0 || count > DEPTH) begin
      fail($sformatf("%s holds %0d beats, the bench takes up to %0d", path, count, DEPTH));
    end
    for (int i = 1; i <= count; i++)
      expected[entries[i][263:261]].push_back(entries[i]);
  endtask

  task automatic expect_beat(input logic [7:0] tag, input logic [255:0] data);
    expected[tag[7:5]].push_back({tag, data});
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
  // Ready patterns
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    case (mode)
      RANDOM: store_ready = $urandom_range(99) < 60;
      STRETCH: begin
        if (low_left == 0 && high_left == 0) begin
          low_left = $urandom_range(20, 50);
          high_left = $urandom_range(1, 12);
        end
        if (low_left > 0) begin
          store_ready = 0;
          low_left--;
        end else begin
          store_ready = 1;
          high_left--;
        end
      end
      HOLD: store_ready = 0;
      default: store_ready = 1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always @(posedge strobe) begin
    logic [263:0] want;
    int           core;

    // Data and tag stay put while the beat waits
    if (held && rst_n && !ignore) begin
      if (!store_valid || store_data !== held_data || store_tag !== held_tag) begin
        fail($sformatf("store beat changed while store_ready was low: tag %h -> %h valid %b",
                       held_tag, store_tag, store_valid));
      end
    end
    held = store_valid && !store_ready && rst_n;
    held_data = store_data;
    held_tag = store_tag;

    if (!store_ready)
      low_run++;
    else
      low_run = 0;
    if (low_run > longest_low)
      longest_low = low_run;

    if (store_valid && store_ready && rst_n && !ignore) begin
      core = int'(store_tag[7:5]);
      if (quiet[core]) begin
        fail($sformatf("store beat tag %h from disabled core %0d", store_tag, core));
      end
      if (expected[core].size() == 0) begin
        fail($sformatf("unexpected store beat tag %h data %h", store_tag, store_data));
      end
      want = expected[core].pop_front();
      if (store_tag !== want[263:256] || store_data !== want[255:0]) begin
        fail($sformatf("store beat %0d of core %0d differs: tag got %h expected %h, data got %h expected %h",
                       checked[core], core, store_tag, want[263:256], store_data, want[255:0]));
      end
      checked[core]++;
      received++;
    end
  end

endmodule
