// -----------------------------------------------------------------------------
// vpu_store_out.sv : store word output register
// -----------------------------------------------------------------------------

module vpu_store_out #(
  parameter int LANES     = vpu_pkg::LANES,
  parameter int WORD_BITS = 32 * LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 issue,
  input  logic [2:0]           issue_group,
  input  logic [7:0]           issue_tag,
  input  logic [WORD_BITS-1:0] issue_word,

  output logic                 store_word_valid,
  output logic [63:0]          store_word_data,
  output logic [7:0]           store_word_tag
);

  if (LANES == 2) begin : two_lanes

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_word_valid <= 1'b0;
      end else begin
        store_word_valid <= issue;
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        store_word_data <= issue_word;
        store_word_tag  <= issue_tag;
      end
    end

  end else begin : one_lane

    // Groups 2k and 2k+1 share beat word k
    logic [31:0] low_half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_word_valid <= 1'b0;
      end else begin
        store_word_valid <= issue && issue_group[0];
      end
    end

    always_ff @(posedge clk) begin
      if (issue && !issue_group[0]) begin
        low_half <= issue_word;
      end
      if (issue && issue_group[0]) begin
        store_word_data <= {issue_word, low_half};
        store_word_tag  <= issue_tag;
      end
    end

  end

endmodule
