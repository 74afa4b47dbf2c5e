# -----------------------------------------------------------------------------
# repair.tcl : vpu hold and setup repair at one corner
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/$design/m7_grid.tcl

set ::clock_tree_built 1
read_constraints $sdc_func

set corner [lindex $corners 0]
set stage  $::env(STAGE)
set routed [expr {$::env(PARASITICS) eq "global_routing"}]

# ----------------------------------------------------------------- repair ----

# Each corner is repaired in a session of its own, as sign-off times it.
# With both corners loaded, the port budgets count from one register chosen
# for both, and hold repair at the tree saw misses of 180 ps where the fast
# corner alone has 45. The fast corner repairs hold and keeps its own setup.
# The slow corner then repairs setup with buffer removal off, so that the
# hold buffers stay, and repairs its own hold. The fast corner needs some
# 6,000 hold buffers in plain buffers alone, more than the resizer's
# default limit, so the kit's delay cells are freed for that pass.
estimate_parasitics -$::env(PARASITICS)
if {$routed} {
  m7_single_grid
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -start_incremental
}
if {$corner eq "ff"} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
} else {
  # After the global route, slew, capacitance and long wires first. It had
  # left runs of up to 400 um with one buffer (a scan input to slice 3's
  # west edge, SS setup -17 ps) and 22 pins over the slew limit at SS, the
  # worst 555 ps on the scan enable's run into the south band (R42).
  # repair_design passes over nets held constant, so the held ports are
  # released for it. At the tree, on placement parasitics, the same repair
  # added 564 buffers whose global route then read 132 ps short at the
  # ready registers, and the repair there stopped in GRT-0229 (R43).
  if {$routed} {
    foreach port $port_buffers_held {
      unset_case_analysis [get_ports $port]
    }
    repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
    read_constraints $sdc_func
  }
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
}
global_connect
detailed_placement
if {$routed} {
  global_route -end_incremental -congestion_report_file $build/${stage}_congestion_$corner.rpt
}
check_placement -verbose

# ---------------------------------------------------------------- reports ----

estimate_parasitics -$::env(PARASITICS)
set timing $build/${stage}_timing_$corner.rpt
report_tns                                              > $timing
report_wns                                              >> $timing
report_worst_slack -min                                 >> $timing
report_clock_skew                                       >> $timing
report_design_area                                      >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                   >> $timing
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1                                             >> $timing

# ------------------------------------------------------------------ write ----

if {$routed} {
  m7_kept_grids
}
write_db $::env(OUTPUT)
