// -----------------------------------------------------------------------------
// vpu_tb_load.sv : load data port driver of the testbench
// -----------------------------------------------------------------------------

module vpu_tb_load (
  input  logic         clk,
  input  logic         strobe,
  input  logic         disp_valid,
  input  logic         disp_ready,
  input  logic [79:0]  disp_data,
  output logic         load_valid,
  input  logic         load_ready,
  output logic [255:0] load_data,
  output logic [7:0]   load_tag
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

  // Case beats, entry 0 holds the count
  logic [271:0] beats [0:DEPTH];
  int           count;

  // Per-core queues in file order
  logic [271:0] pending [8][$];
  int           order [8][$];
  int           owed [8];

  // Controls
  bit           abort;
  logic [7:0]   low_priority;
  bit           random_order;
  bit           slow;

  // Beat on the port
  bit           have;
  int           gap_left;
  logic [271:0] current;
  int           sent_core;

  int           accepted;

  initial begin
    low_priority = '0;
    load_valid = 0;
    load_data = '0;
    load_tag = '0;
  end

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------

  task automatic load_case(input string directory);
    int    handle;
    string path;
    path = {directory, "/load.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    beats[0] = '0;
    $readmemh(path, beats);
    count = int'(beats[0]);
    if (count < 0 || count > DEPTH) begin
      fail($sformatf("%s holds %0d beats, the bench takes up to %0d", path, count, DEPTH));
    end
    for (int i = 1; i <= count; i++) begin
      pending[beats[i][263:261]].push_back(beats[i]);
      order[beats[i][263:261]].push_back(i);
    end
  endtask

  task automatic push(input logic [7:0] tag, input logic [255:0] data);
    pending[tag[7:5]].push_back({8'h00, tag, data});
    order[tag[7:5]].push_back(DEPTH + 1);
  endtask

  function automatic bit done();
    int left;
    left = 0;
    for (int c = 0; c < 8; c++)
      left += pending[c].size();
    return left == 0 && !have;
  endfunction

  function automatic int left();
    int sum;
    sum = 0;
    for (int c = 0; c < 8; c++)
      sum += pending[c].size();
    return sum + (have ? 1 : 0);
  endfunction

  function automatic int owed_total();
    int sum;
    sum = 0;
    for (int c = 0; c < 8; c++)
      sum += owed[c];
    return sum + (have ? 1 : 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  // A core's beat goes out only once its load has been accepted on the dispatch port.
  task automatic fetch();
    int eligible [$];
    int pick;
    for (int c = 0; c < 8; c++)
      if (pending[c].size() > 0 && owed[c] > 0 && !low_priority[c])
        eligible.push_back(c);
    if (eligible.size() == 0)
      for (int c = 0; c < 8; c++)
        if (pending[c].size() > 0 && owed[c] > 0)
          eligible.push_back(c);
    if (eligible.size() == 0)
      return;
    pick = eligible[0];
    if (random_order || slow)
      pick = eligible[$urandom_range(eligible.size() - 1)];
    else
      foreach (eligible[i])
        if (order[eligible[i]][0] < order[pick][0])
          pick = eligible[i];
    current = pending[pick].pop_front();
    void'(order[pick].pop_front());
    owed[pick]--;
    sent_core = pick;
    gap_left = int'(current[271:264]);
    if (random_order && $urandom_range(3) == 0)
      gap_left += $urandom_range(1, 4);
    if (slow && $urandom_range(1) == 0)
      gap_left += $urandom_range(5, 40);
    have = 1;
  endtask

  always @(negedge clk) begin
    if (abort) begin
      have = 0;
      for (int c = 0; c < 8; c++) begin
        pending[c].delete();
        order[c].delete();
        owed[c] = 0;
      end
    end
    if (!have)
      fetch();
    if (have && gap_left > 0)
      gap_left--;
    if (have && gap_left == 0) begin
      load_valid = 1;
      load_tag = current[263:256];
      load_data = current[255:0];
    end else begin
      load_valid = 0;
      load_tag = 8'($urandom);
      load_data = {8{$urandom}};
    end
  end

  // Beats owed by accepted loads, legal or not
  always @(posedge strobe) begin
    int vl;
    if (!abort && disp_valid && disp_ready && disp_data[6:0] == 7'b0000111) begin
      vl = int'(disp_data[72:67]);
      if (vl > 32)
        vl = 32;
      owed[disp_data[66:64]] += (vl + 7) / 8;
    end
    if (!abort && load_valid && load_ready) begin
      have = 0;
      accepted++;
    end
  end

endmodule
