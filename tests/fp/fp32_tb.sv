// -----------------------------------------------------------------------------
// fp32_tb.sv : vector bench for fp32_fma and fp32_add
// -----------------------------------------------------------------------------

module fp32_tb;

  import vpu_pkg::*;

  localparam int MAX_VECTORS = 1 << 20;
  localparam int MAX_REPORTS = 20;

  // ---------------------------------------------------------------------------
  // Clock and units under test
  // ---------------------------------------------------------------------------

  logic clk     = 1'b0;
  logic running = 1'b1;

  // The clock stops after the summary so that the run ends without $finish
  initial begin
    while (running) begin
      #5 clk = ~clk;
    end
  end

  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_result;

  fp32_fma fma (
    .clk    (clk),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  fp32_add add (
    .clk    (clk),
    .a      (add_a),
    .b      (add_b),
    .result (add_result)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // Entry 0 holds the vector count
  logic [127:0] fma_vectors [MAX_VECTORS];
  logic [95:0]  add_vectors [MAX_VECTORS];
  int           fma_count;
  int           add_count;
  string        fma_file;
  string        add_file;

  int passed = 0;
  int failed = 0;

  task automatic check(string name, int index, logic [31:0] got, logic [31:0] expected, string operands);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_REPORTS) begin
        $display("FAIL %s vector %0d: %s got %08x expected %08x", name, index, operands, got, expected);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream one vector per cycle into each unit
  // ---------------------------------------------------------------------------

  // The operands of cycle t are applied after edge t and their result is
  // read after edge t + latency.
  initial begin
    int cycles;
    int index;

    if (!$value$plusargs("fma_vectors=%s", fma_file)) fma_file = "fma_vectors.hex";
    if (!$value$plusargs("add_vectors=%s", add_file)) add_file = "add_vectors.hex";
    $readmemh(fma_file, fma_vectors);
    $readmemh(add_file, add_vectors);
    fma_count = int'(fma_vectors[0]);
    add_count = int'(add_vectors[0]);
    cycles    = ((fma_count > add_count) ? fma_count : add_count) + FMA_STAGES + ADD_STAGES;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      {fma_a, fma_b, fma_c} = (cycle < fma_count) ? fma_vectors[cycle+1][127:32] : 96'd0;
      {add_a, add_b}        = (cycle < add_count) ? add_vectors[cycle+1][95:32]  : 64'd0;

      @(posedge clk);
      #1;

      index = cycle + 1 - FMA_STAGES;
      if (index >= 0 && index < fma_count) begin
        check("fma", index, fma_result, fma_vectors[index+1][31:0],
              $sformatf("%08x * %08x + %08x", fma_vectors[index+1][127:96], fma_vectors[index+1][95:64],
                        fma_vectors[index+1][63:32]));
      end

      index = cycle + 1 - ADD_STAGES;
      if (index >= 0 && index < add_count) begin
        check("add", index, add_result, add_vectors[index+1][31:0],
              $sformatf("%08x + %08x", add_vectors[index+1][95:64], add_vectors[index+1][63:32]));
      end
    end

    if (fma_count == 0 || add_count == 0) begin
      failed++;
      $display("FAIL no vectors read from %s or %s", fma_file, add_file);
    end

    $display("%0d fma and %0d add vectors", fma_count, add_count);
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
