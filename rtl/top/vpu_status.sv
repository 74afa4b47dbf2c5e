// -----------------------------------------------------------------------------
// vpu_status.sv : clk-domain status registers and read handshake
// -----------------------------------------------------------------------------

module vpu_status
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Counter events and busy state per core
  input  logic [CORES-1:0] stall_event,
  input  logic [CORES-1:0] illegal_event,
  input  logic [CORES-1:0] core_busy,

  // ENABLE from the apb_clk domain
  input  logic [CORES-1:0] apb_core_enable,
  output logic [CORES-1:0] core_enable,

  // Read handshake with the apb_clk domain
  input  logic             apb_reset_n,
  input  logic             read_request,
  input  logic [4:0]       read_select,
  output logic             read_acknowledge,
  output logic [31:0]      read_hold
);

  // ---------------------------------------------------------------------------
  // Enable synchronizers
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CORES; c++) begin : g_enable
    vpu_sync #(
      .RESET_VALUE (1'b1)
    ) u_enable_sync (
      .clk   (clk),
      .rst_n (reset_n),
      .d     (apb_core_enable[c]),
      .q     (core_enable[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [CORES-1:0][31:0] stall_count;
  logic [CORES-1:0][31:0] illegal_count;

  for (genvar c = 0; c < CORES; c++) begin : g_counter
    logic [31:0] stall;
    logic [31:0] illegal;
    logic        counter_clk;

    // Counter gate
    vpu_icg u_counter_gate (
      .clk         (clk),
      .enable      (stall_event[c] || illegal_event[c] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        stall   <= '0;
        illegal <= '0;
      end else begin
        stall   <= stall + 32'(stall_event[c]);
        illegal <= illegal + 32'(illegal_event[c]);
      end
    end

    assign stall_count[c]   = stall;
    assign illegal_count[c] = illegal;
  end

  // ---------------------------------------------------------------------------
  // Idle register
  // ---------------------------------------------------------------------------

  logic [CORES-1:0] idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= '1;
    end else begin
      idle <= ~core_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Read handshake
  // ---------------------------------------------------------------------------

  // The handshake and hold register follow the APB reset, not rst_n, so that a
  // clk reset cannot change a value while the APB side is taking it.
  logic        handshake_reset_n;
  logic        request;
  logic [31:0] selected;

  vpu_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_reset_n),
    .q     (handshake_reset_n)
  );

  vpu_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (handshake_reset_n),
    .d     (read_request),
    .q     (request)
  );

  logic [1:0] read_kind;
  logic [2:0] read_core;

  assign read_kind = read_select[4:3];
  assign read_core = read_select[2:0];

  always_comb begin
    case (read_kind)
      2'd1:    selected = {24'd0, idle};
      2'd2:    selected = stall_count[read_core];
      2'd3:    selected = illegal_count[read_core];
      default: selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      read_acknowledge <= 1'b0;
      read_hold        <= '0;
    end else if (request != read_acknowledge) begin
      read_acknowledge <= request;
      read_hold        <= selected;
    end
  end

endmodule
