// -----------------------------------------------------------------------------
// vpu_apb.sv : APB4 register port in the apb_clk domain
// -----------------------------------------------------------------------------

module vpu_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB4 port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // ENABLE register
  output logic [7:0]  core_enable,

  // Read handshake with the clk domain
  output logic        read_request,
  output logic [4:0]  read_select,
  input  logic        read_acknowledge,
  input  logic [31:0] read_hold,

  // Reset state of each domain
  input  logic        clk_reset_n,
  output logic        apb_reset_n
);

  // ---------------------------------------------------------------------------
  // Address map, word offsets
  // ---------------------------------------------------------------------------

  localparam logic [9:0] WORD_ENABLE   = 10'h000;
  localparam logic [9:0] WORD_IDLE     = 10'h001;
  localparam logic [6:0] BLOCK_STALL   = 7'd2;
  localparam logic [6:0] BLOCK_ILLEGAL = 7'd4;

  localparam logic [1:0] SELECT_IDLE    = 2'd1;
  localparam logic [1:0] SELECT_STALL   = 2'd2;
  localparam logic [1:0] SELECT_ILLEGAL = 2'd3;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic       select_q;
  logic       enable_q;
  logic       write_q;
  logic [9:0] word_q;
  logic [7:0] write_data_q;
  logic       strobe_q;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      select_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      select_q <= apb_psel;
      enable_q <= apb_penable;
    end
  end

  always_ff @(posedge apb_clk) begin
    write_q      <= apb_pwrite;
    word_q       <= apb_paddr[11:2];
    write_data_q <= apb_pwdata[7:0];
    strobe_q     <= apb_pstrb[0];
  end

  always_ff @(posedge apb_clk) begin
    apb_reset_n <= apb_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic acknowledge;
  logic clk_running;

  vpu_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (read_acknowledge),
    .q     (acknowledge)
  );

  // After an APB reset the clk domain counts as running until its state has
  // crossed, so that the first read after the reset is served normally.
  vpu_sync #(
    .RESET_VALUE (1'b1)
  ) u_clk_reset_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (clk_reset_n),
    .q     (clk_running)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic       setup;
  logic       hit_enable;
  logic       hit_clock;
  logic [1:0] kind;
  logic       waiting;

  // The registered setup phase starts a transfer, seen once per transfer
  assign setup = select_q && !enable_q && !apb_pready && !waiting;

  logic [6:0] block;

  assign block = word_q[9:3];

  always_comb begin
    kind = 2'd0;
    if (word_q == WORD_IDLE) begin
      kind = SELECT_IDLE;
    end else if (block == BLOCK_STALL) begin
      kind = SELECT_STALL;
    end else if (block == BLOCK_ILLEGAL) begin
      kind = SELECT_ILLEGAL;
    end
  end

  assign hit_enable = word_q == WORD_ENABLE;
  assign hit_clock  = kind != 2'd0;

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      core_enable  <= 8'hFF;
      waiting      <= 1'b0;
      read_request <= 1'b0;
      read_select  <= '0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;

      if (setup) begin
        if (write_q) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= !hit_enable;
          if (hit_enable && strobe_q) begin
            core_enable <= write_data_q;
          end
        end else if (hit_enable) begin
          apb_pready <= 1'b1;
          apb_prdata <= {24'd0, core_enable};
        end else if (hit_clock && clk_running) begin
          waiting      <= 1'b1;
          read_request <= !read_request;
          read_select  <= {kind, word_q[2:0]};
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end

      // Hold register is stable once the toggle has come back
      if (waiting && acknowledge == read_request) begin
        waiting    <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= read_hold;
      end
    end
  end

endmodule
