// -----------------------------------------------------------------------------
// vpu_slice_queue.sv : slice input register and instruction queue
// -----------------------------------------------------------------------------

module vpu_slice_queue #(
  parameter int ENTRIES = vpu_pkg::SLICE_QUEUE
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic [2:0]  issue_op,
  input  logic        issue_vf,
  input  logic [2:0]  issue_core,
  input  logic [4:0]  issue_vd,
  input  logic [4:0]  issue_vs1,
  input  logic [4:0]  issue_vs2,
  input  logic [5:0]  issue_vl,
  input  logic [31:0] issue_scalar,
  output logic        issue_credit,

  output logic        head_valid,
  output logic [2:0]  head_op,
  output logic        head_vf,
  output logic [2:0]  head_core,
  output logic [4:0]  head_vd,
  output logic [4:0]  head_vs1,
  output logic [4:0]  head_vs2,
  output logic [5:0]  head_vl,
  output logic [31:0] head_scalar,
  input  logic        head_take
);

  localparam int WIDTH        = 3 + 1 + 3 + 5 + 5 + 5 + 6 + 32;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic             input_valid;
  logic [WIDTH-1:0] input_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= {issue_op, issue_vf, issue_core, issue_vd, issue_vs1, issue_vs2, issue_vl, issue_scalar};
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0]        entry [ENTRIES];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    queue_empty;
  logic                    push;
  logic                    pop;
  logic [WIDTH-1:0]        head_word;

  assign queue_empty = (count == '0);

  // An instruction bypasses the queue when it arrives at an empty queue and is taken at once
  assign pop  = head_take && !queue_empty;
  assign push = input_valid && !(queue_empty && head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= input_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Head and credit
  // ---------------------------------------------------------------------------

  assign head_valid = input_valid || !queue_empty;
  assign head_word  = queue_empty ? input_word : entry[read_pointer];

  assign {head_op, head_vf, head_core, head_vd, head_vs1, head_vs2, head_vl, head_scalar} = head_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_credit <= 1'b0;
    end else begin
      issue_credit <= head_take;
    end
  end

endmodule
