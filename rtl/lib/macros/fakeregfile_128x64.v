// -----------------------------------------------------------------------------
// fakeregfile_128x64.v : behavioural model of the 128x64 1R1W macro
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input              rclk,
  input              ren_in,
  input  [6:0]       raddr_in,
  output reg [63:0]  rdata_out,
  input              wclk,
  input              wen_in,
  input  [6:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in
);

  reg [63:0] memory [0:127];

  integer bit_index;

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index]) begin
          memory[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // Registered read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
