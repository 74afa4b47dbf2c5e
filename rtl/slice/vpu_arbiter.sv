// -----------------------------------------------------------------------------
// vpu_arbiter.sv : per-bank grant of collector reads and writes
// -----------------------------------------------------------------------------

module vpu_arbiter #(
  parameter int LANES     = vpu_pkg::LANES,
  parameter int DEPTH     = 8,
  parameter int BANKS     = 8 / LANES,
  parameter int WORD_BITS = 32 * LANES
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [DEPTH-1:0][2:0]               eligible,
  input  logic [DEPTH-1:0][2:0][BANKS-1:0]    slot_bank,
  input  logic [DEPTH-1:0][2:0][7:0]          slot_address,
  input  logic [DEPTH-1:0][DEPTH-1:0]         older,
  output logic [DEPTH-1:0][2:0]               grant,

  input  logic                                lane_write,
  input  logic [BANKS-1:0]                    lane_write_bank,
  input  logic [7:0]                          lane_write_address,
  input  logic [WORD_BITS-1:0]                lane_write_data,
  input  logic                                reduction_write,
  input  logic [BANKS-1:0]                    reduction_write_bank,
  input  logic [7:0]                          reduction_write_address,
  input  logic [WORD_BITS-1:0]                reduction_write_data,

  output logic [BANKS-1:0]                    bank_enable,
  output logic [BANKS-1:0]                    bank_write,
  output logic [BANKS-1:0][7:0]               bank_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]     bank_write_data,
  output logic [BANKS-1:0]                    bank_read
);

  // ---------------------------------------------------------------------------
  // Read grant, oldest entry first in each bank
  // ---------------------------------------------------------------------------

  logic [2:0]       eligible_slots  [DEPTH];
  logic [BANKS-1:0] bank_of_slot    [DEPTH][3];
  logic [7:0]       address_of_slot [DEPTH][3];
  logic [DEPTH-1:0] older_row       [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : slot_view
    assign eligible_slots[e] = eligible[e];
    assign older_row[e]      = older[e];
    for (genvar s = 0; s < 3; s++) begin : slot
      assign bank_of_slot[e][s]    = slot_bank[e][s];
      assign address_of_slot[e][s] = slot_address[e][s];
    end
  end

  // Writes come from registers and always win their bank, so the grant only
  // needs the registered eligible bits and the age matrix
  logic [BANKS-1:0] write_busy;
  logic [2:0]       pick         [BANKS][DEPTH];
  logic [DEPTH-1:0] request      [BANKS];
  logic [DEPTH-1:0] entry_grant  [BANKS];
  logic [BANKS-1:0] read_grant;
  logic [7:0]       read_address [BANKS];
  logic             blocked;

  assign write_busy = ({BANKS{lane_write}} & lane_write_bank) | ({BANKS{reduction_write}} & reduction_write_bank);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        pick[b][entry][0] = eligible_slots[entry][0] && bank_of_slot[entry][0][b];
        pick[b][entry][1] = eligible_slots[entry][1] && bank_of_slot[entry][1][b] && !pick[b][entry][0];
        pick[b][entry][2] = eligible_slots[entry][2] && bank_of_slot[entry][2][b] && !pick[b][entry][0] && !pick[b][entry][1];
        request[b][entry] = |pick[b][entry];
      end

      for (int entry = 0; entry < DEPTH; entry++) begin
        blocked = 1'b0;
        for (int other = 0; other < DEPTH; other++) begin
          blocked = blocked || (request[b][other] && older_row[other][entry]);
        end
        entry_grant[b][entry] = request[b][entry] && !write_busy[b] && !blocked;
      end

      read_grant[b]   = |entry_grant[b];
      read_address[b] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        for (int slot = 0; slot < 3; slot++) begin
          read_address[b] = read_address[b] | ({8{entry_grant[b][entry] && pick[b][entry][slot]}} & address_of_slot[entry][slot]);
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        grant[entry] = grant[entry] | ({3{entry_grant[b][entry]}} & pick[b][entry]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = read_grant[b] || write_busy[b];
      bank_write[b]  = write_busy[b];
      if (lane_write && lane_write_bank[b]) begin
        bank_address[b]    = lane_write_address;
        bank_write_data[b] = lane_write_data;
      end else if (reduction_write && reduction_write_bank[b]) begin
        bank_address[b]    = reduction_write_address;
        bank_write_data[b] = reduction_write_data;
      end else begin
        bank_address[b]    = read_address[b];
        bank_write_data[b] = lane_write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      bank_read <= read_grant;
    end
  end

endmodule
