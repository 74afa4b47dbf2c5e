// -----------------------------------------------------------------------------
// vpu_config.svh : build-time configuration of the pool
// -----------------------------------------------------------------------------

// Lanes per slice, 2 or 1
`ifndef VPU_LANES
`define VPU_LANES 2
`endif
