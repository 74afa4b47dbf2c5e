// -----------------------------------------------------------------------------
// vpu_pkg.sv : shared sizes, latencies and operation codes
// -----------------------------------------------------------------------------

`include "vpu_config.svh"

package vpu_pkg;

  // Register file geometry
  localparam int LANES       = `VPU_LANES;
  localparam int GROUPS      = 8 / LANES;
  localparam int BANKS       = 8 / LANES;
  localparam int WORD_BITS   = 32 * LANES;
  localparam int CORES       = 8;
  localparam int SLICES      = 4;

  // Arithmetic latencies in cycles
  localparam int FMA_STAGES  = 6;
  localparam int ADD_STAGES  = 4;

  // Credits between the top and the slices
  localparam int SLICE_QUEUE = 4;
  localparam int LOAD_WORDS  = 8;
  localparam int STORE_BEATS = 8;

  // Operations as issued to the slices
  typedef enum logic [2:0] {
    OP_ADD    = 3'd0,
    OP_MUL    = 3'd1,
    OP_MACC   = 3'd2,
    OP_REDSUM = 3'd3,
    OP_LOAD   = 3'd4,
    OP_STORE  = 3'd5
  } op_t;

endpackage
