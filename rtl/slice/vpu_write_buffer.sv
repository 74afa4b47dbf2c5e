// -----------------------------------------------------------------------------
// vpu_write_buffer.sv : in-flight write tracking and bank write registers
// -----------------------------------------------------------------------------

module vpu_write_buffer #(
  parameter int LANES     = vpu_pkg::LANES,
  parameter int BANKS     = 8 / LANES,
  parameter int WORD_BITS = 32 * LANES,
  parameter int TRACK     = vpu_pkg::FMA_STAGES + 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           issue,
  input  logic [BANKS-1:0]               issue_bank,
  input  logic [7:0]                     issue_address,
  input  logic                           issue_last,
  input  logic [WORD_BITS-1:0]           lane_result,

  input  logic                           reduction_request,
  input  logic [7:0]                     reduction_address,
  input  logic [WORD_BITS-1:0]           reduction_data,

  output logic [TRACK-1:0]               track_valid,
  output logic [TRACK-1:0][7:0]          track_address,
  output logic [TRACK-1:0][BANKS-1:0]    track_bank,
  output logic                           shift_enable,

  output logic                           lane_write,
  output logic [BANKS-1:0]               lane_write_bank,
  output logic [7:0]                     lane_write_address,
  output logic [WORD_BITS-1:0]           lane_write_data,
  output logic                           reduction_write,
  output logic [BANKS-1:0]               reduction_write_bank,
  output logic [7:0]                     reduction_write_address,
  output logic [WORD_BITS-1:0]           reduction_write_data,

  output logic                           done_valid,
  output logic [7:0]                     done_tag
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WRITE     = TRACK - 1;

  // ---------------------------------------------------------------------------
  // Lane write pipeline
  // ---------------------------------------------------------------------------

  // Position p holds the write of the group issued p cycles ago. The last
  // position is the bank write register, loaded from the lane results
  logic [TRACK-1:0] track_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[TRACK-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    track_address[0] <= issue_address;
    track_bank[0]    <= issue_bank;
    track_last[0]    <= issue_last;
    for (int position = 1; position < TRACK; position++) begin
      track_address[position] <= track_address[position-1];
      track_bank[position]    <= track_bank[position-1];
      track_last[position]    <= track_last[position-1];
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid[WRITE-1]) begin
      lane_write_data <= lane_result;
    end
  end

  assign shift_enable       = |track_valid[WRITE-2:0];
  assign lane_write         = track_valid[WRITE];
  assign lane_write_bank    = track_bank[WRITE];
  assign lane_write_address = track_address[WRITE];

  // ---------------------------------------------------------------------------
  // Reduction write-back
  // ---------------------------------------------------------------------------

  // The write-back yields to a lane write on its bank and to a lane write that
  // ends an instruction, so that one completion token leaves per cycle
  logic             reduction_pending;
  logic             reduction_pending_next;
  logic [BANKS-1:0] reduction_bank_next;
  logic             reduction_conflict;

  always_comb begin
    reduction_bank_next = reduction_write_bank;
    if (reduction_request) begin
      reduction_bank_next                                   = '0;
      reduction_bank_next[reduction_address[BANK_BITS-1:0]] = 1'b1;
    end
  end

  assign reduction_pending_next = reduction_request || (reduction_pending && !reduction_write);
  assign reduction_conflict     = track_valid[WRITE-1] && (|(track_bank[WRITE-1] & reduction_bank_next) || track_last[WRITE-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduction_pending <= 1'b0;
      reduction_write   <= 1'b0;
    end else begin
      reduction_pending <= reduction_pending_next;
      reduction_write   <= reduction_pending_next && !reduction_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (reduction_request) begin
      reduction_write_bank    <= reduction_bank_next;
      reduction_write_address <= reduction_address;
      reduction_write_data    <= reduction_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Completion tokens
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= (lane_write && track_last[WRITE]) || reduction_write;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= (lane_write && track_last[WRITE]) ? lane_write_address : reduction_write_address;
  end

endmodule
