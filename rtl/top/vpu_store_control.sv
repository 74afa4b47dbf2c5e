// -----------------------------------------------------------------------------
// vpu_store_control.sv : store staging pointers, tags and port control
// -----------------------------------------------------------------------------

module vpu_store_control
  import vpu_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             port_reset_n,

  // Store words of the four slices, in lockstep
  input  logic             word_valid,
  input  logic [7:0]       word_tag,

  // Staging buffers
  output logic [STORE_BEATS-1:0] write_entry,
  output logic [STORE_BEATS-1:0] read_entry,
  output logic                   advance,
  output logic                   direct,

  // Store port control
  output logic             store_valid,
  input  logic             store_ready,
  output logic [7:0]       store_tag,

  // Beat left the port, one store credit
  output logic             store_credit,

  // Issued stores, from the issue register
  input  logic             issue_store,
  input  logic [2:0]       issue_core,
  input  logic [5:0]       issue_vl,

  output logic [CORES-1:0] core_busy
);

  // ---------------------------------------------------------------------------
  // Staging pointers and tags
  // ---------------------------------------------------------------------------

  logic [STORE_BEATS-1:0][7:0] tag;
  logic [2:0]                  write_slot;
  logic [2:0]                  read_slot;
  logic [3:0]                  count;
  logic                        empty;
  logic                        output_free;
  logic                        bypass;
  logic                        to_staging;

  // store_ready enables the output registers directly, so that a beat can
  // leave every cycle while store_valid stays a register output. A word that
  // meets an empty staging and a free output register skips the staging.
  assign empty       = count == '0;
  assign output_free = !store_valid || store_ready;
  assign bypass      = output_free && empty && word_valid;
  assign to_staging  = word_valid && !bypass;
  assign advance     = output_free && (!empty || word_valid);
  assign direct      = empty;

  // Every store word is written into the free entry at write_slot, also when
  // it bypasses the staging, where the pointer stays and the copy is unused.
  // store_ready then reaches only the output gate, not the entry gates.
  for (genvar e = 0; e < STORE_BEATS; e++) begin : g_entry
    assign write_entry[e] = word_valid && write_slot == 3'(e);
    assign read_entry[e]  = read_slot == 3'(e);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      count      <= '0;
    end else begin
      if (to_staging) begin
        write_slot <= write_slot + 1'b1;
      end
      if (output_free && !empty) begin
        read_slot <= read_slot + 1'b1;
      end
      count <= count + 4'(to_staging) - 4'(output_free && !empty);
    end
  end

  always_ff @(posedge clk) begin
    if (to_staging) begin
      tag[write_slot] <= word_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      store_valid <= 1'b0;
    end else if (output_free) begin
      store_valid <= reset_n && (!empty || word_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      store_tag <= empty ? word_tag : tag[read_slot];
    end
  end

  logic       fire;
  logic [2:0] fire_core;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fire <= 1'b0;
    end else begin
      fire <= store_valid && store_ready;
    end
  end

  always_ff @(posedge clk) begin
    fire_core <= store_tag[7:5];
  end

  assign store_credit = fire;

  // ---------------------------------------------------------------------------
  // Beats still owed per core
  // ---------------------------------------------------------------------------

  logic [2:0] issue_beats;

  assign issue_beats = 3'((issue_vl + 6'd7) >> 3);

  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic [3:0] owed;
    logic       issued;
    logic       left;

    assign issued = issue_store && issue_core == 3'(c);
    assign left   = fire && fire_core == 3'(c);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        owed <= '0;
      end else begin
        owed <= owed + (issued ? 4'(issue_beats) : 4'd0) - 4'(left);
      end
    end

    assign core_busy[c] = owed != '0;
  end

endmodule
