# -----------------------------------------------------------------------------
# setup.tcl : vpu settings by flow stage
# -----------------------------------------------------------------------------

# ------------------------------------------------------------- slice views ----

set slice_views build/vpu/slice_views

# The slice's abstract comes with the database; its timing view is read here
# in every stage after the floorplan, one view for each corner named
if {[info exists ::env(DATABASE)]} {
  if {[llength $corners]} {
    foreach corner $corners {
      read_liberty -corner $corner $slice_views/vpu_slice_$corner.lib
    }
  } else {
    read_liberty $slice_views/vpu_slice_ss.lib
  }
}

# ------------------------------------------------------------------ layers ----

# The top routes signals up to M7, and its clock from the root to the last
# buffer on M6 and M7. M8 and M9 carry only the grid.
proc set_layers {} {
  set_routing_layers -signal M2-M7
  set_routing_layers -clock  M6-M7
}
if {[info exists ::env(DATABASE)]} {
  set_layers
}

# -------------------------------------------------------------- floorplan ----

set floorplan_margin      1.08
set floorplan_side        1.296
set slice_channel         6.0
set south_band_rows       60
set north_band_rows       141
set slice_halo            1.0
set macro_halo            1.0

# -------------------------------------------------------------- placement ----

set place_density         0.55

# Every switching port meets a buffer. scan_en is held by case analysis in
# both modes, yet drives every scan flop, clock gate and slice.
set port_buffers          1
set port_buffers_held     {scan_en}
set port_buffer_held_cell BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------- scan ----

# Chains of the top's own flops by clock domain, named by their clock port.
# Chains 0 to 15 run through the slices.
set scan_chains {
  clk     {16 17 18}
  apb_clk {19}
}

# First stages of synchronizers, which may not end a chain
set scan_sync_first {
  *u_enable_sync.first*
  *u_apb_reset_sync.first*
  *u_request_sync.first*
  *u_acknowledge_sync.first*
  *u_clk_reset_sync.first*
}

# ------------------------------------------------------------ constraints ----

set sdc_func  sdc/vpu_func.sdc
set sdc_shift sdc/vpu_shift.sdc

# ------------------------------------------------------------- clock tree ----

set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_trunk       BUFx16f_ASAP7_75t_L
set cts_delay       BUFx4_ASAP7_75t_L
set cts_file_buffer BUFx8_ASAP7_75t_L
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Clock gates of port registers across the block's width, each on a root
# of its own (cts.tcl)
set cts_port_gates  {u_load_staging.u_port_gate.gate}
# Widest cluster of the tree builder's sink clustering, um. R50's tree left
# a BUFx12 driving 8 of a store word's entry registers over 111 um, whose
# clock slew read 127.85 ps at TT against 60 (R51); this setting alone left
# such leaves (R58), which cts.tcl then splits.
set cts_cluster_diameter 40
# Widest span of a leaf net's registers across x, um (cts.tcl)
set cts_leaf_span        40
# Most registers on one leaf buffer (cts.tcl)
set cts_leaf_sinks       16
set hold_margin     20
set setup_margin    10
# Longest wire that the slow corner's repair leaves unbuffered, um
set max_wire_length 100

# Fast-corner hold repair
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# ------------------------------------------------------------------ route ----

# The reserved M7 tracks keep their obstructions through detailed routing
set route_bottom_layer    M2
set route_top_layer       M7
set route_iterations      32
set filler_masters        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# The clock trunk is routed first, on its horizontal and vertical layer.
# Below them its wires stay within trunk_reach of a pin, or within
# trunk_wide_reach where a pin's via stack finds no way up in the first.
set trunk_layers          {M6 M7}
# Pass 5 is the router's first stubborn-tile pass, which took over 40 minutes
# on 57 markers at 6 threads (R116); the signal route clears what is left
set trunk_iterations      5
set trunk_reach           0.3
set trunk_wide_reach      0.9
