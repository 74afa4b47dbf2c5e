# -----------------------------------------------------------------------------
# route.tcl : detailed route and fill
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/routed_timing.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

# ------------------------------------------------------------ entry check ----

# The last congestion table of the global route must show no overflow
set source [open $build/5_groute.log r]
set tables [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} [read $source]]
close $source
if {![llength $tables]} {
  error "5_groute.log holds no congestion table"
}
set overflow [tcl::mathop::+ {*}[lrange $tables end-2 end]]
if {$overflow} {
  error "global route ends with an overflow of $overflow"
}

# Setup on the global routes must be met at each corner. Where the design
# has a report of each corner timed in a session of its own, as sign-off
# times it (the top's 5_groute_corner_CORNER.rpt), that report decides: with
# both corners loaded, the top's port budgets count from one mean arrival
# for both corners (flow/vpu/repair.tcl).
estimate_parasitics -global_routing
set slacks [corner_slacks]
dict for {corner checks} $slacks {
  set setup [lindex [dict get $checks setup] 0]
  puts [format "route: %s setup %.1f ps, hold %.1f ps on global routes, both corners loaded" \
    $corner $setup [lindex [dict get $checks hold] 0]]
  set alone $build/5_groute_corner_$corner.rpt
  if {[file exists $alone]} {
    set source [open $alone r]
    set found [regexp -line {^\S+\s+setup\s+(-?[0-9.]+)} [read $source] -> setup]
    close $source
    if {!$found} {
      error "$alone holds no setup line"
    }
    puts [format "route: %s setup %.1f ps on global routes, one corner a session" $corner $setup]
  }
  if {$setup < 0} {
    error "setup is not met at $corner before detailed routing"
  }
}

# ------------------------------------------------------------------ route ----

# ROUTE_ITERATIONS caps the router's passes for a quick, unfinished route
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}

set_routing_layers -signal $route_bottom_layer-$route_top_layer

# The clock trunk is routed already (flow/trunk.tcl) and keeps its wires
set drc_report $build/6_route_drc.rpt
utl::teeStringBegin
detailed_route \
  -droute_end_iter      $route_iterations \
  -output_drc           $drc_report \
  -verbose 1
set route_log [utl::teeStringEnd]
set vias [lindex [regexp -all -inline {Total number of vias = (\d+)} $route_log] end]

# ------------------------------------------------------------------- fill ----

# Fill follows routing. With it placed ahead (271,739 fill cells in the
# slice's first detailed route), pass 0 of that route took 36 minutes on
# 8 threads. Fill has no signal pins, so no wire has to move for it.
# Each gap takes fill of its neighbours' Vt implant, so every flavour is
# offered.
set fillers {}
foreach master $filler_masters {
  foreach vt {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $master _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# The routed database is written before anything else reads it
write_db $build/6_1_route.odb

# Router markers, antenna violations and nets left without wires
set markers 0
if {[file exists $drc_report]} {
  set source  [open $drc_report r]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}

# The kit's technology LEF carries no antenna rules, so this finds nothing
set antennas [check_antennas -report_file $build/6_route_antenna.rpt]

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set wire_length [lindex [regexp -all -inline {Total wire length = (\d+) um} $route_log] end]
source flow/trunk_route.tcl
set trunk_bottom [lindex [lsort [list {*}$trunk_layers]] 0]
set trunk_final  [trunk_low_segments $trunk_bottom [expr {round(1.0 * [$block getDbUnitsPerMicron])}]]

set out [open $build/6_1_route_summary.txt w]
puts $out [format "%-22s %d" "router markers"     $markers]
puts $out [format "%-22s %d" "antenna violations" $antennas]
puts $out [format "%-22s %d" "unrouted nets"      $unrouted]
puts $out [format "%-22s %s" "signal wire um"     $wire_length]
puts $out [format "%-22s %s" "vias"               $vias]
puts $out [format "%-22s %d" "trunk below $trunk_bottom" $trunk_final]
close $out
