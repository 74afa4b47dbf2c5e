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

# Space between the two banks of a stack, ten M4 pitches (um)
set bank_gap              0.48

# -------------------------------------------------------------- placement ----

set place_density         0.65

# Every switching port meets a buffer. scan_en is held by case analysis in
# both modes, yet drives every scan flop and clock gate.
set port_buffers          1
set port_buffers_held     {scan_en}
set port_buffer_held_cell BUFx4_ASAP7_75t_R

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

# ------------------------------------------------------------------ route ----

# Wires stay on M2 to M6 as in global routing. M1 carries only pin access.
set route_bottom_layer    M2
set route_top_layer       M6
set route_iterations      32
set filler_masters        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# The clock trunk is routed first, on its horizontal and vertical layer.
# Below them its wires stay within trunk_reach of a pin, or within
# trunk_wide_reach where a pin's via stack finds no way up in the first.
set trunk_layers          {M6 M5}
set trunk_iterations      6
set trunk_reach           0.3
set trunk_wide_reach      0.9

# -------------------------------------------------------------------- eco ----

set eco_setup_margin      0

# ------------------------------------------------------------------ views ----

set sdc_views             sdc/vpu_slice_views.sdc
