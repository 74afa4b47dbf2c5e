# -----------------------------------------------------------------------------
# route_clean.tcl : reroute nets under router markers, routed timing
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/routed_timing.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
set_routing_layers -signal $route_bottom_layer-$route_top_layer

# Markers and the nets they name, from a router report
proc marker_nets {report} {
  set count 0
  set nets  {}
  if {![file exists $report]} {
    return [list 0 {}]
  }
  set source [open $report r]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets [string map {\\ {}} $name]
    }
  }
  close $source
  return [list $count [lsort -unique $nets]]
}

# ---------------------------------------------------------------- rounds ----

# Each round takes the wires off the nets that the last markers name, gives
# them new guides and lets the router finish them with the rest held.
set report  $build/6_route_drc.rpt
set rounds  2
if {[info exists ::env(CLEAN_ROUNDS)] && $::env(CLEAN_ROUNDS) ne ""} {
  set rounds $::env(CLEAN_ROUNDS)
}
lassign [marker_nets $report] markers nets
puts "route clean: $markers markers after the detailed route"

# An unfinished route with markers all over is left as it is, since
# rerouting its nets would be a new detailed route
set clean_limit 200
if {$markers > $clean_limit} {
  puts "route clean: more than $clean_limit markers, no net is rerouted"
  set rounds 0
}

for {set round 1} {$markers && $round <= $rounds} {incr round} {
  global_route -start_incremental
  set cleared 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  global_route -end_incremental
  set report $build/6_route_clean_$round.rpt
  # The router can stop on a pin of an untouched net that it finds without
  # access (DRT-1231, slice R25, 7 minutes into the first round). The
  # session then ends with status 3, and flow/route_clean.sh runs the stage
  # again without clean rounds, so that the route is taken as it stands.
  if {[catch {
    detailed_route \
      -droute_end_iter $route_iterations \
      -output_drc      $report \
      -verbose 1
  } message]} {
    puts "route clean: round $round stopped by the router: $message"
    exit 3
  }
  lassign [marker_nets $report] markers nets
  puts "route clean: round $round rerouted $cleared nets, $markers markers left"
}

# ---------------------------------------------------------------- summary ----

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

set out [open $build/6_route_summary.txt w]
puts $out [format "%-22s %d" "router markers" $markers]
puts $out [format "%-22s %d" "unrouted nets"  $unrouted]
close $out

# Markers left after the last round stay in the database and in the summary,
# and sign-off's rule deck judges them. An unrouted net stops the flow.
if {$unrouted} {
  write_db $build/6_route_unfinished.odb
  error "$unrouted nets are left without wires"
}
if {$markers} {
  puts "route clean: WARNING $markers router markers remain, see $report"
}

write_db $build/6_route.odb

# ----------------------------------------------------------------- timing ----

# Extraction drops the router's patches from the database in memory, so it
# follows the write.
extract_routed $build/6_route.spef
set slacks [corner_slacks]
report_corners $build/6_route_timing.txt $slacks
report_corner_paths $build/6_route_timing.rpt
