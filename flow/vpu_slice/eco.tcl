# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed slice, incremental route
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/routed_timing.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func
read_routed $build/6_route.spef

set slacks [corner_slacks]
report_corners $build/7_eco_before.txt $slacks

# A routed slice that meets timing at every corner passes through unchanged
if {[slacks_met $slacks]} {
  puts "eco: setup and hold met at [join $corners {, }] on extracted parasitics, no change"
  write_db $build/7_eco.odb
  exit
}

# --------------------------------------------------------------- snapshot ----

# Each signal net's pins and their places, to find the nets that the repair
# touches
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------- repair ----

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Unchanged cells stay where they are, so only new and resized cells move
# in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set fillers {}
foreach master $filler_masters {
  foreach vt {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $master _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ---------------------------------------------------------------- reroute ----

# Wires of every net whose pins changed are removed, so the router builds
# them again from the new guides
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $touched nets rerouted"

global_route -end_incremental
set_routing_layers -signal $route_bottom_layer-$route_top_layer
detailed_route \
  -droute_end_iter      $route_iterations \
  -output_drc           $build/7_eco_drc.rpt \
  -verbose 1

set markers 0
if {[file exists $build/7_eco_drc.rpt]} {
  set source  [open $build/7_eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
if {$markers} {
  write_db $build/7_eco_unfinished.odb
  error "the incremental route left $markers markers"
}

write_db $build/7_eco.odb
