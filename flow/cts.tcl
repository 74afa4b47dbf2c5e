# -----------------------------------------------------------------------------
# cts.tcl : clock tree, propagated constraints and timing repair
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
read_constraints $sdc_func

# ------------------------------------------------------------------- tree ----

# Tree
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable
repair_clock_nets
global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints $sdc_func

# ----------------------------------------------------------------- repair ----

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports ----

estimate_parasitics -placement
set timing $build/4_cts_timing.rpt
report_tns                                              > $timing
report_wns                                              >> $timing
report_worst_slack -min                                 >> $timing
report_clock_skew                                       >> $timing
report_clock_min_period                                 >> $timing
report_design_area                                      >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                   >> $timing

source flow/path_groups.tcl
report_path_groups $build/4_cts_groups.rpt

write_db $build/4_cts.odb
