// -----------------------------------------------------------------------------
// vpu_bank.sv : single-port register file bank wrapper
// -----------------------------------------------------------------------------

module vpu_bank #(
  parameter int WORD_BITS = vpu_pkg::WORD_BITS
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  if (WORD_BITS == 64) begin : wide

    fakeram_256x64 macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );

  end else begin : narrow

    fakeram7_256x32 macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );

  end

endmodule
