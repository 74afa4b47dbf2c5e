# -----------------------------------------------------------------------------
# global_route.tcl : vpu global route, repair and timing
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_constraints $sdc_func

# -------------------------------------------------------------- M7 tracks ----

source flow/$design/m7_grid.tcl
m7_single_grid

# ------------------------------------------------------------------ route ----

set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/5_groute_congestion.rpt -verbose

# ----------------------------------------------------------------- repair ----

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_groute_congestion.rpt
check_placement -verbose

# ---------------------------------------------------------------- reports ----

estimate_parasitics -global_routing
set timing $build/5_1_groute_timing.rpt
report_tns                                              > $timing
report_wns                                              >> $timing
report_worst_slack -min                                 >> $timing
report_clock_skew                                       >> $timing
report_design_area                                      >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                   >> $timing
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1                                             >> $timing

source flow/path_groups.tcl
report_path_groups $build/5_1_groute_groups.rpt

# ------------------------------------------------------------------ write ----

m7_kept_grids
write_db $build/5_1_groute.odb
