// -----------------------------------------------------------------------------
// vpu_scoreboard.sv : writer counts and reduction flags per register
// -----------------------------------------------------------------------------

module vpu_scoreboard
  import vpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // Next head of each core, and its registered result
  input  op_t  [CORES-1:0]      check_op,
  input  logic [CORES-1:0]      check_uses_vs1,
  input  logic [CORES-1:0]      check_uses_vs2,
  input  logic [CORES-1:0][4:0] check_vd,
  input  logic [CORES-1:0][4:0] check_vs1,
  input  logic [CORES-1:0][4:0] check_vs2,
  output logic [CORES-1:0]      clear,

  // Writer granted in the previous cycle, counted at the coming edge
  input  logic                  update_valid,
  input  logic [2:0]            update_core,
  input  logic [4:0]            update_vd,
  input  logic                  update_reduction,

  // Completion token of all four slices
  input  logic                  token_valid,
  input  logic [2:0]            token_core,
  input  logic [4:0]            token_vd,

  output logic [CORES-1:0]      row_busy
);

  // Up to three writers of one register in flight, a fourth waits at issue
  localparam int COUNT_BITS = 2;
  localparam logic [COUNT_BITS-1:0] COUNT_FULL = '1;

  for (genvar c = 0; c < CORES; c++) begin : g_row
    logic [31:0][COUNT_BITS-1:0] count;
    logic [31:0]                 flag;
    logic                        update_hit;
    logic                        token_hit;
    logic                        row_clk;
    logic                        named_flag;
    logic                        named_update;
    logic [COUNT_BITS-1:0]       vd_count;
    logic                        writer;
    logic                        clear_next;

    assign update_hit = update_valid && update_core == 3'(c);
    assign token_hit  = token_valid && token_core == 3'(c);

    // Row gate
    vpu_icg u_row_gate (
      .clk         (clk),
      .enable      (update_hit || token_hit || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    // Counts
    for (genvar r = 0; r < 32; r++) begin : g_register
      logic increment;
      logic decrement;

      assign increment = update_hit && update_vd == 5'(r);
      assign decrement = token_hit && token_vd == 5'(r);

      always_ff @(posedge row_clk) begin
        if (!reset_n) begin
          count[r] <= '0;
          flag[r]  <= 1'b0;
        end else begin
          count[r] <= count[r] + COUNT_BITS'(increment) - COUNT_BITS'(decrement);
          if (increment && update_reduction) begin
            flag[r] <= 1'b1;
          end else if (decrement) begin
            flag[r] <= 1'b0;
          end
        end
      end
    end

    // Head check, one cycle ahead of its use. A writer of this core still in
    // the grant register is not counted yet, so a head naming its register
    // waits one more cycle. Tokens in between only lower the counts.
    assign named_flag = flag[check_vd[c]]
                     || (check_uses_vs1[c] && flag[check_vs1[c]])
                     || (check_uses_vs2[c] && flag[check_vs2[c]]);
    assign vd_count   = count[check_vd[c]];
    assign writer     = check_op[c] != OP_STORE;

    assign named_update = update_hit
                       && (check_vd[c] == update_vd
                        || (check_uses_vs1[c] && check_vs1[c] == update_vd)
                        || (check_uses_vs2[c] && check_vs2[c] == update_vd));

    assign clear_next = !named_flag
                     && !named_update
                     && !(check_op[c] == OP_REDSUM && vd_count != '0)
                     && !(writer && vd_count == COUNT_FULL);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        clear[c] <= 1'b0;
      end else begin
        clear[c] <= clear_next;
      end
    end

    assign row_busy[c] = count != '0;
  end

endmodule
