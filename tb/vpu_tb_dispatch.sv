// -----------------------------------------------------------------------------
// vpu_tb_dispatch.sv : dispatch port driver of the testbench
// -----------------------------------------------------------------------------

module vpu_tb_dispatch (
  input  logic        clk,
  input  logic        strobe,
  input  longint      cycle,
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [79:0] disp_data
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

  // Case words, entry 0 holds the count
  logic [87:0] words [0:DEPTH];
  int          count;
  int          next;
  logic [79:0] direct [$];

  // Controls
  bit          running;
  bit          abort;
  bit          random_gaps;
  bit          step_stores;
  bit          go;
  bit          at_store;
  bit          first_gap_zero;
  logic [7:0]  hold_mask;

  // Word on the port
  bit          have;
  bit          shown;
  int          gap_left;
  logic [79:0] current;

  // Accepted words
  int          accepted;
  int          illegal [8];
  int          illegal_total;
  int          fma_count;
  longint      fma_cycle [0:DEPTH];
  int          fma_elements [0:DEPTH];
  longint      stalled;

  initial begin
    disp_valid = 0;
    disp_data = '0;
    count = 0;
    next = 1;
    hold_mask = '0;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  function automatic bit legal(input logic [79:0] word);
    logic [31:0] inst;
    logic [5:0]  funct6;
    inst = word[31:0];
    funct6 = inst[31:26];
    if (word[79:73] != 0 || word[72:67] > 32 || !inst[25])
      return 0;
    if (inst[6:0] == 7'b1010111 && inst[14:12] == 3'b001)
      return funct6 == 6'b000000 || funct6 == 6'b100100 || funct6 == 6'b101100 || funct6 == 6'b000001;
    if (inst[6:0] == 7'b1010111 && inst[14:12] == 3'b101)
      return funct6 == 6'b000000 || funct6 == 6'b100100 || funct6 == 6'b101100;
    if ((inst[6:0] == 7'b0000111 || inst[6:0] == 7'b0100111) && inst[14:12] == 3'b110)
      return inst[31:26] == 0 && inst[24:20] == 0;
    return 0;
  endfunction

  function automatic bit is_store(input logic [79:0] word);
    return legal(word) && word[6:0] == 7'b0100111 && word[72:67] != 0;
  endfunction

  function automatic bit is_macc(input logic [79:0] word);
    return legal(word) && word[6:0] == 7'b1010111 && word[31:26] == 6'b101100;
  endfunction

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------

  task automatic load_case(input string directory);
    int    handle;
    string path;
    path = {directory, "/disp.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
    end
    $fclose(handle);
    words[0] = '0;
    $readmemh(path, words);
    count = int'(words[0]);
    if (count < 1 || count > DEPTH) begin
      fail($sformatf("%s holds %0d words, the bench takes 1 to %0d", path, count, DEPTH));
    end
    next = 1;
  endtask

  task automatic clear_counts();
    for (int c = 0; c < 8; c++)
      illegal[c] = 0;
    illegal_total = 0;
    fma_count = 0;
  endtask

  function automatic bit done();
    return next > count && !have && direct.size() == 0;
  endfunction

  function automatic int words_left();
    return count - next + 1;
  endfunction

  task automatic send(input logic [79:0] word);
    direct.push_back(word);
  endtask

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  task automatic fetch();
    logic [87:0] entry;
    if (direct.size() > 0) begin
      current = direct.pop_front();
      gap_left = 0;
      have = 1;
      shown = 0;
      return;
    end
    if (!running || next > count)
      return;
    entry = words[next];
    if (hold_mask[entry[66:64]])
      return;
    if (step_stores && is_store(entry[79:0]) && !go) begin
      at_store = 1;
      return;
    end
    at_store = 0;
    go = 0;
    current = entry[79:0];
    gap_left = int'(entry[87:80]);
    if (random_gaps && $urandom_range(3) == 0)
      gap_left += $urandom_range(1, 6);
    if (next == 1 && first_gap_zero)
      gap_left = 0;
    next++;
    have = 1;
    shown = 0;
  endtask

  always @(negedge clk) begin
    if (abort) begin
      have = 0;
      running = 0;
      at_store = 0;
      direct.delete();
      next = count + 1;
    end
    if (!have)
      fetch();

    // A held core's word that is not yet on the port stays back
    if (have && !shown && hold_mask[current[66:64]]) begin
      disp_valid = 0;
    end else begin
      if (have && gap_left > 0)
        gap_left--;
      if (have && gap_left == 0) begin
        disp_valid = 1;
        disp_data = current;
        shown = 1;
      end else begin
        disp_valid = 0;
        disp_data = 80'({$urandom, $urandom, $urandom});
      end
    end
  end

  // Accepted word bookkeeping
  always @(posedge strobe) begin
    if (disp_valid && !disp_ready)
      stalled++;
    if (disp_valid && disp_ready && !abort) begin
      have = 0;
      accepted++;
      if (!legal(disp_data)) begin
        illegal[disp_data[66:64]]++;
        illegal_total++;
      end
      if (is_macc(disp_data)) begin
        fma_cycle[fma_count] = cycle;
        fma_elements[fma_count] = int'(disp_data[72:67]);
        fma_count++;
      end
    end
  end

endmodule
