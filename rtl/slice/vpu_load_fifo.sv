// -----------------------------------------------------------------------------
// vpu_load_fifo.sv : load word input register and FIFO
// -----------------------------------------------------------------------------

module vpu_load_fifo #(
  parameter int ENTRIES = vpu_pkg::LOAD_WORDS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_word_valid,
  input  logic [63:0] load_word_data,
  output logic        load_credit,

  output logic        head_valid_next,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        input_valid;
  logic [63:0] input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= load_word_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= load_word_data;
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  logic [63:0]             entry [ENTRIES];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;

  assign count_next = count + input_valid - head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      load_credit   <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count       <= count_next;
      load_credit <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      entry[write_pointer] <= input_data;
    end
  end

  // Availability for the next cycle without waiting for the count adder
  assign head_data       = entry[read_pointer];
  assign head_valid_next = input_valid || (count > 1) || ((count == 1) && !head_pop);

endmodule
