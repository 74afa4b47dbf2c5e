# -----------------------------------------------------------------------------
# setup.tcl : vpu_slice settings by flow stage
# -----------------------------------------------------------------------------

# -------------------------------------------------------------- floorplan ----

set floorplan_utilisation 0.52
set floorplan_aspect      1.6
set floorplan_margin      1.08
set macro_halo            2.0

# Fraction of the core height kept above the banks for the sequencer
set bank_north_band       0.12

# -------------------------------------------------------------- placement ----

set place_density         0.65

# ------------------------------------------------------------------- scan ----

# Chains by clock domain, named by their clock port
set scan_chains {
  clk {0 1 2 3}
}

# First stages of synchronizers, which may not end a chain
set scan_sync_first {}

# ------------------------------------------------------------ constraints ----

set sdc_func  sdc/vpu_slice_func.sdc
set sdc_shift sdc/vpu_slice_shift.sdc

# ------------------------------------------------------------- clock tree ----

set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set hold_margin     20
