# -----------------------------------------------------------------------------
# route_clean.tcl : reroute nets under router markers, routed timing
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/routed_timing.tcl
source flow/trunk_guides.tcl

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

# Nets whose pins the router found without access on an earlier attempt
# (flow/route_clean.sh runs the stage again after such a stop). Their wires
# are taken off as well, as the router then builds their access anew.
proc stop_nets {file} {
  set block [ord::get_db_block]
  set found {}
  if {![file exists $file]} {
    return $found
  }
  set source [open $file r]
  set text [read $source]
  close $source
  foreach token [regexp -all -inline {[^\s(),;:'"]+} $text] {
    set token [string trimright $token .]
    # Names are tried as printed and without the netlist's escapes
    foreach name [lsort -unique [list $token [string map {\\ {}} $token]]] {
      set net NULL
      set slash [string last / $name]
      if {$slash > 0} {
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net eq "NULL"} {
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend found [$net getName]
      }
    }
  }
  return [lsort -unique $found]
}
set stop_file $build/6_route_clean_stops.txt
set extra [stop_nets $stop_file]
if {[llength $extra]} {
  puts "route clean: [llength $extra] nets from earlier stops of the router: $extra"
  set nets [lsort -unique [concat $nets $extra]]
}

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
  # message is kept and the session ends with status 3; flow/route_clean.sh
  # then runs the stage again with that pin's net rerouted too, and at last
  # without clean rounds, so that the route is taken as it stands.
  # The router's error names the pin in its log line, not in the Tcl error,
  # so the log is captured for the stop file.
  rewrite_trunk_guides {*}$trunk_layers
  utl::teeStringBegin
  if {[catch {
    detailed_route \
      -droute_end_iter $route_iterations \
      -output_drc      $report \
      -verbose 1
  } message]} {
    set route_log [utl::teeStringEnd]
    puts "route clean: round $round stopped by the router: $message"
    set stops [open $stop_file a]
    foreach line [split $route_log "\n"] {
      if {[string match {*ERROR DRT*} $line]} {
        puts $stops $line
      }
    }
    puts $stops $message
    close $stops
    exit 3
  }
  utl::teeStringEnd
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
