# -----------------------------------------------------------------------------
# global_route.tcl : global route, repair on routed estimates, timing
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_constraints $sdc_func

# ------------------------------------------------------------------ route ----

# M2 and M3 carry most pin access, and the slice's detailed route spent
# hours on spacing markers there with a flat 0.25. Part of their load moves
# to M4 and M5.
set_global_routing_layer_adjustment M2    0.5
set_global_routing_layer_adjustment M3    0.4
set_global_routing_layer_adjustment M4-M6 0.15
global_route -congestion_report_file $build/5_groute_congestion.rpt -verbose

# ----------------------------------------------------------------- repair ----

# Repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_groute_congestion.rpt
check_placement -verbose

# ---------------------------------------------------------------- reports ----

estimate_parasitics -global_routing
set timing $build/5_groute_timing.rpt
report_tns                                              > $timing
report_wns                                              >> $timing
report_worst_slack -min                                 >> $timing
report_clock_skew                                       >> $timing
report_design_area                                      >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                   >> $timing

source flow/path_groups.tcl
report_path_groups $build/5_groute_groups.rpt

# Static drop estimate at the default activity, fed from the M6 pins
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS

write_db $build/5_groute.odb
