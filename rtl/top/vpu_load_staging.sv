// -----------------------------------------------------------------------------
// vpu_load_staging.sv : load port, beat staging and load word sender
// -----------------------------------------------------------------------------

module vpu_load_staging
  import vpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       port_reset_n,
  input  logic                       scan_en,

  // Load port
  input  logic                       load_valid,
  output logic                       load_ready,
  input  logic [255:0]               load_data,
  input  logic [7:0]                 load_tag,

  // Staged beats per core, not yet claimed by an issued load
  output logic [CORES-1:0][3:0]      staged,

  // Load jobs in issue order
  input  logic                       job_valid,
  input  logic [2:0]                 job_core,
  input  logic [2:0]                 job_beats,
  input  logic                       job_discard,
  output logic                       job_space,

  // Beat words to the slices
  output logic                       load_word_valid,
  output logic [SLICES-1:0][63:0]    load_word_data
);

  localparam int SLOTS      = 8;
  localparam int JOB_DEPTH  = 4;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic [255:0] port_data;
  logic [2:0]   port_core;

  logic port_valid;
  logic drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else if (load_ready) begin
      port_valid <= load_valid;
    end else if (drain) begin
      port_valid <= 1'b0;
    end
  end

  logic port_clk;

  vpu_icg u_port_gate (
    .clk         (clk),
    .enable      (load_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= load_data;
    port_core <= load_tag[7:5];
  end

  // ---------------------------------------------------------------------------
  // Slot accounting per core
  // ---------------------------------------------------------------------------

  logic [CORES-1:0][3:0] occupied;
  logic [CORES-1:0][3:0] occupied_next;
  logic [CORES-1:0][2:0] write_slot;
  logic [CORES-1:0][2:0] read_slot;
  logic [CORES-1:0]      space;
  logic [CORES-1:0]      space_next;
  logic [CORES-1:0]      claim;
  logic                  stuck;

  // Sender side, defined below
  logic                  job_present;
  logic [2:0]            head_core;
  logic [2:0]            head_beats;
  logic                  head_discard;
  logic [1:0]            beat_index;
  logic                  read_beat;
  logic                  job_done;

  assign drain = port_valid && space[port_core];
  assign stuck = port_valid && !space[port_core];

  for (genvar c = 0; c < CORES; c++) begin : g_core
    logic       written;
    logic [3:0] released;

    assign written  = drain && port_core == 3'(c);
    assign claim[c] = job_valid && job_core == 3'(c);

    // Discarded beats free their slots in one step, read beats one by one
    always_comb begin
      released = '0;
      if (job_present && head_core == 3'(c)) begin
        if (head_discard) begin
          released = 4'(head_beats);
        end else begin
          released = 4'(read_beat);
        end
      end
    end

    assign space[c]         = occupied[c] < 4'(SLOTS);
    assign occupied_next[c] = occupied[c] + 4'(written) - released;
    assign space_next[c]    = occupied[c] + 4'(port_valid && port_core == 3'(c)) < 4'(SLOTS);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        occupied[c]   <= '0;
        staged[c]     <= '0;
        write_slot[c] <= '0;
        read_slot[c]  <= '0;
      end else begin
        occupied[c] <= occupied_next[c];
        staged[c]   <= staged[c] + 4'(written) - (claim[c] ? 4'(job_beats) : 4'd0);
        if (written) begin
          write_slot[c] <= write_slot[c] + 1'b1;
        end
        read_slot[c] <= read_slot[c] + 3'(released);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready for the next beat
  // ---------------------------------------------------------------------------

  // Same rule as the dispatch port: with ready high every core needs a free
  // slot, with ready low only the beat already held has to fit. Slots freed
  // this cycle are not counted, which costs a cycle only when a core is full.
  logic ready_next;

  always_comb begin
    if (load_ready) begin
      ready_next = &space_next;
    end else begin
      ready_next = !stuck || space_next[port_core];
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= reset_n && ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  logic [JOB_DEPTH-1:0][6:0] job;
  logic [1:0]                job_write;
  logic [1:0]                job_read;
  logic [2:0]                job_count;

  assign job_present = job_count != '0;
  assign {head_core, head_beats, head_discard} = job[job_read];
  assign read_beat   = job_present && !head_discard;
  assign job_done    = job_present && (head_discard || 3'(beat_index) == head_beats - 1'b1);

  // The job pushed at the coming edge counts as queued
  assign job_space = job_count + 3'(job_valid) < 3'(JOB_DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_write  <= '0;
      job_read   <= '0;
      job_count  <= '0;
      beat_index <= '0;
    end else begin
      if (job_valid) begin
        job_write <= job_write + 1'b1;
      end
      if (job_done) begin
        job_read   <= job_read + 1'b1;
        beat_index <= '0;
      end else if (read_beat) begin
        beat_index <= beat_index + 1'b1;
      end
      job_count <= job_count + 3'(job_valid) - 3'(job_done);
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      job[job_write] <= {job_core, job_beats, job_discard};
    end
  end

  // ---------------------------------------------------------------------------
  // Staging macros, one per slice
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_word_valid <= 1'b0;
    end else begin
      load_word_valid <= read_beat;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [63:0] word;

    // Beat word of this slice
    if (LANES == 2) begin : g_two_lanes
      assign word = port_data[64*s +: 64];
    end else begin : g_one_lane
      assign word = {port_data[32*(s+4) +: 32], port_data[32*s +: 32]};
    end

    // Read data goes to the slice's load word register without a top register
    vpu_regfile_64x64 u_staging (
      .clk           (clk),
      .read_enable   (read_beat),
      .read_address  ({head_core, read_slot[head_core]}),
      .read_data     (load_word_data[s]),
      .write_enable  (drain),
      .write_address ({port_core, write_slot[port_core]}),
      .write_data    (word)
    );
  end

endmodule
