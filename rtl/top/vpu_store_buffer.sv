// -----------------------------------------------------------------------------
// vpu_store_buffer.sv : store word staging below one slice
// -----------------------------------------------------------------------------

module vpu_store_buffer
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // Slice store word
  input  logic [STORE_BEATS-1:0] write_entry,
  input  logic [63:0]            word,

  // Store output register, loaded from the slice word while the staging is empty
  input  logic                   advance,
  input  logic                   direct,
  input  logic [STORE_BEATS-1:0] read_entry,
  output logic [63:0]            out_word
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [STORE_BEATS-1:0][63:0] entry;

  for (genvar e = 0; e < STORE_BEATS; e++) begin : g_entry
    logic [63:0] data;
    logic        entry_clk;

    vpu_icg u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= word;
    end

    assign entry[e] = data;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic [63:0] selected;
  logic        out_clk;

  always_comb begin
    selected = '0;
    for (int e = 0; e < STORE_BEATS; e++) begin
      selected = selected | (entry[e] & {64{read_entry[e]}});
    end
  end

  vpu_icg u_out_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= direct ? word : selected;
  end

endmodule
