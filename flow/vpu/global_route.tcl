# -----------------------------------------------------------------------------
# global_route.tcl : vpu global route, repair and timing
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

# -------------------------------------------------------------- M7 tracks ----

# The kept M7 tracks are three interleaved grids of four pitches each, and
# the router's capacity model counts one of them alone. Over the slices M7
# is the only layer, so nets across them overflowed on a third of the real
# tracks. For the global route M7 gets one grid at the full pitch, and the
# obstructions on the reserved tracks take every fourth track out as before.
# The three grids are put back ahead of the write.
set m7    [[[ord::get_db] getTech] findLayer M7]
set grid  [$block findTrackGrid $m7]
set kept_x {}
set kept_y {}
for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
  lappend kept_x [$grid getGridPatternX $i]
}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
  lappend kept_y [$grid getGridPatternY $i]
}
lassign [lindex $kept_x 0] origin_x
lassign [lindex $kept_y 0] origin_y pattern_y step_y
set die  [$block getDieArea]
set step [expr {[$m7 getPitch]}]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m7]
$grid addGridPatternX $origin_x [expr {([$die xMax] - $origin_x) / $step + 1}] $step
$grid addGridPatternY $origin_y $pattern_y $step_y

# ------------------------------------------------------------------ route ----

set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/5_groute_congestion.rpt -verbose

# ----------------------------------------------------------------- repair ----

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
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1                                             >> $timing

source flow/path_groups.tcl
report_path_groups $build/5_groute_groups.rpt

# ------------------------------------------------------------------ write ----

odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m7]
foreach pattern $kept_x {
  $grid addGridPatternX {*}$pattern
}
foreach pattern $kept_y {
  $grid addGridPatternY {*}$pattern
}

write_db $build/5_groute.odb
