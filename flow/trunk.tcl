# -----------------------------------------------------------------------------
# trunk.tcl : clock trunk routed alone on the global route
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/trunk_route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $route_bottom_layer-$route_top_layer
route_trunk {*}$trunk_layers $route_bottom_layer $trunk_iterations $build/6_0_trunk_drc.rpt \
  $trunk_reach $trunk_wide_reach

# The signal route starts in a session of its own. Held in this one, the
# signal nets' guides that came back were refused by a second detailed
# route (DRT-0218, slice R117).
write_db $build/6_0_trunk.odb

# ---------------------------------------------------------------- summary ----

set markers 0
if {[file exists $build/6_0_trunk_drc.rpt]} {
  set source  [open $build/6_0_trunk_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
set trunk_bottom [lindex [lsort $trunk_layers] 0]
set low [trunk_low_segments $trunk_bottom [expr {round(1.0 * $dbu)}]]
set routed 0
foreach net [trunk_nets $block] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

set out [open $build/6_0_trunk_summary.txt w]
puts $out [format "%-22s %d" "trunk nets routed"  $routed]
puts $out [format "%-22s %d" "router markers"     $markers]
puts $out [format "%-22s %d" "below $trunk_bottom" $low]
close $out
puts "trunk: $routed trunk nets routed, $markers markers, $low segments below $trunk_bottom"
