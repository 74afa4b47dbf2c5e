# -----------------------------------------------------------------------------
# route_eco.tcl : slew and hold ECO on the routed top, with an incremental route
# -----------------------------------------------------------------------------
# The route repair changes the clock nets' routes (their non-default rules
# are taken off, and marked nets are routed again), and with them the
# registers' clock arrivals. On R92's repaired route one scan link at the
# top, token_tag[0] to u_status.g_counter[0].illegal[30]/SI, lost 16.5 ps
# of hold and missed by 4.1 ps at SS, 4.8 ps at TT and 3.9 ps at FF. This
# stage reads the repaired route's extracted parasitics at the three
# corners and puts delay cells ahead of each data pin whose hold slack is
# under the target at any corner, as long as that pin keeps its setup guard
# at every corner, and then routes the changed nets again.
#
# The three corners share this session, so a port's budget counts from one
# reference arrival for all three ('one corner alone' in flow/vpu.mk).
# Only endpoints whose worst hold path starts at a register are edited
# here; a port path under the target is listed and left to the timing of
# the corners alone.

source flow/load.tcl
source flow/$design/setup.tcl
source flow/$design/m7_grid.tcl
source flow/routed_timing.tcl
source flow/vpu/route_stops.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $sdc_func

if {[lsort $corners] ne [lsort {ss tt ff}]} {
  error "route_eco.tcl runs with CORNERS=\"ss tt ff\", not '$corners'"
}

# Hold slack that each edited pin is taken to at every corner, and setup
# slack that it keeps, ps
set eco_hold_target 10.0
set eco_setup_guard 20.0
# Delay cell, and the longest chain of it ahead of one pin
set eco_cell   HB1xp67_ASAP7_75t_R
set eco_cells  $hold_cells
set eco_chain  4
set eco_output $::env(OUTPUT)
set stem       [file rootname $eco_output]

set lines {}
set spef [file rootname $::env(DATABASE)].spef
if {![file exists $spef]} {
  error "$spef is missing"
}
read_routed $spef

# Load pins over their slew limit, from a report of the session
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set source [open $file r]
  set text   [read $source]
  close $source
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

# ------------------------------------------------------------ slack probes ----

# Worst hold and setup slack at a pin over all corners, ps, and the worst
# hold path's startpoint
proc pin_hold {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    return [list 1e30 {}]
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
proc pin_setup {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

proc corner_line {label} {
  set parts {}
  foreach corner $::corners {
    lappend parts [format "%s setup %.1f hold %.1f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  return [format "%-6s %s" $label [join $parts {, }]]
}
lappend lines [corner_line before]

# Endpoints under the target at any corner
# (pin objects, as a name with brackets is a pattern to get_pins)
set candidates {}
set seen {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_target \
                -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {$name ni $seen} {
    lappend seen $name
    lappend candidates $pin
  }
}
lappend lines [format "%-6s %d endpoints under %.0f ps of hold at some corner" before \
  [llength $candidates] $eco_hold_target]

# Load pins over the Liberty's 320 ps of slew less a margin, the session's
# limit (SDC in ps); their drivers are sized below
set slew_margin 20.0
set slew_sizes  {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set_max_transition [expr {320.0 - $slew_margin}] [current_design]

# Driver of the net at a load pin that a report names
proc pin_driver {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "slew report names $pin_name, whose instance the database lacks"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  return [[$net getFirstOutput] getInst]
}

# A tie cell has no timing arc, and the session's limit on the design
# reaches its constant nets, which hold no transition
set slew_pins {}
set tied 0
foreach entry [slew_violators ${stem}_slew_before.rpt] {
  if {[string match TIE* [[[pin_driver [lindex $entry 0]] getMaster] getName]]} {
    incr tied
  } else {
    lappend slew_pins $entry
  }
}
lappend lines [format "%-6s %d pins over %.0f ps of slew, %d more on tie cells' constant nets left out" \
  before [llength $slew_pins] [expr {320.0 - $slew_margin}] $tied]

# A route that meets the targets everywhere passes through unchanged
if {![llength $candidates] && ![llength $slew_pins]} {
  write_db $eco_output
  lappend lines [format "%-6s no endpoint to edit, the route passes unchanged" after]
  set out [open ${stem}_summary.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  exit 0
}

# --------------------------------------------------------------- snapshot ----

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName]]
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

# ------------------------------------------------------------------- edit ----

remove_fillers
m7_single_grid
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Slew. The repair's reroute can leave a long net slow: on R92's repaired
# route, wire16988 (BUFx2) drove 175 um from the south band up the channel
# to the buffer at u_slice2's scan_in[1] (392.8 ps at SS against 320). The
# driver of each load pin over the limit is made stronger, a buffer size at
# a time, until the pin is under the limit less a margin on the route's
# own parasitics. A driver that is not a buffer stops the stage.
foreach entry $slew_pins {
  lassign $entry pin_name slew
  set driver [pin_driver $pin_name]
  set master [[$driver getMaster] getName]
  # Another driver is left alone within the Liberty's limit
  if {![regexp {^BUFx\w+_ASAP7_75t_(\w+)$} $master -> vt]} {
    if {$slew > 320.0} {
      error "$pin_name is over the slew limit behind [$driver getName] ($master), which is no buffer"
    }
    lappend lines [format "%-6s %s %.1f ps behind %s (%s), within 320 ps, left" slew $pin_name $slew \
      [$driver getName] $master]
    continue
  }
  set over 1
  set now  $slew
  foreach size $slew_sizes {
    set bigger [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    if {$bigger eq "NULL"} {
      error "the kit has no ${size}_ASAP7_75t_$vt"
    }
    if {[$bigger getWidth] <= [[$driver getMaster] getWidth]} continue
    $driver swapMaster $bigger
    set over 0
    foreach found [slew_violators ${stem}_slew_check.rpt] {
      if {[lindex $found 0] eq $pin_name} {
        set over 1
        set now  [lindex $found 1]
      }
    }
    if {!$over} break
  }
  lappend lines [format "%-6s %s %.1f ps: driver %s %s to %s, %s" slew $pin_name $slew \
    [$driver getName] $master [[$driver getMaster] getName] \
    [expr {$over ? [format "still %.1f ps" $now] : "under the session's limit"}]]
}
# The Liberty's limits alone, as sign-off judges them
set_max_transition 1e6 [current_design]
set after_slew [slew_violators ${stem}_slew_check.rpt]
if {[llength $after_slew]} {
  error "pins over the slew limit after the driver sizing: $after_slew"
}

unset_dont_use $eco_cells

# Delay cells go one at a time ahead of the pin, up to eco_chain of them,
# until its hold reaches the target at every corner. A pin is edited only
# when its setup slack covers the guard and twice the hold it lacks, since
# a delay cell costs setup what it gives hold at the same corner, and the
# corners' delays differ up to twofold.
set count 0
foreach pin $candidates {
  set pin_name [get_full_name $pin]
  lassign [pin_hold $pin] hold start
  if {$hold >= $eco_hold_target} continue
  set setup [pin_setup $pin]
  # A port's hold is judged with the corners alone
  if {[llength [get_ports -quiet $start]]} {
    lappend lines [format "%-6s %s from port %s, hold %.1f ps, left to the corners alone" skip \
      $pin_name $start $hold]
    continue
  }
  if {$setup < $eco_setup_guard + 2 * ($eco_hold_target - $hold)} {
    lappend lines [format "%-6s %s from %s, hold %.1f ps, setup %.1f ps: too little setup to edit" skip \
      $pin_name $start $hold $setup]
    continue
  }
  incr count
  # The database keeps the netlist's escapes before brackets
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "timing names $pin_name, whose instance the database lacks"
  }
  lassign [$inst getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set first $hold
  set links 0
  while {$hold < $eco_hold_target && $links < $eco_chain} {
    # Without a name the command stops in the database's name maker. Cells
    # and nets count from one serial, so a shared prefix can give a net the
    # name of a cell, which the netlist cannot hold (R98: hold_eco16991).
    insert_buffer -buffer_cell $eco_cell -load_pins $pin -location $location \
      -buffer_name hold_eco -net_name hold_eco_net
    incr links
    lassign [pin_hold $pin] hold
  }
  set setup [pin_setup $pin]
  lappend lines [format "%-6s %s from %s: hold %.1f to %.1f ps, setup %.1f ps, %d x %s" edit $pin_name $start \
    $first $hold $setup $links $eco_cell]
  if {$hold < $eco_hold_target || $setup < $eco_setup_guard} {
    set out [open ${stem}_summary.txt w]
    puts $out [join $lines \n]
    close $out
    error "$pin_name: hold $hold ps and setup $setup ps after $links delay cells"
  }
}
set_dont_use $eco_cells

# ------------------------------------------------------------------ place ----

# Only the new and the resized cells move
set locked {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr added
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lappend lines [format "%-6s %d delay cells at %d endpoints" edit $added $count]
lappend lines [corner_line estimate]

# ---------------------------------------------------------------- reroute ----

set names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend names $name
}
set stop_file $::env(ROUTE_STOPS)
set stopped [stop_nets $stop_file]
if {[llength $stopped]} {
  puts "route_eco: [llength $stopped] nets from earlier stops of the router: $stopped"
}
set cleared 0
foreach name [lsort -unique [concat $names $stopped]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
global_route -end_incremental
m7_kept_grids

set fillers {}
foreach master $filler_masters {
  foreach vt {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $master _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
lappend lines [format "%-6s %d nets changed, %d from router stops, %d wires removed" edit \
  [llength $names] [llength $stopped] $cleared]

set report ${stem}_drc.rpt
set_routing_layers -signal $route_bottom_layer-$route_top_layer
route_or_stop $report $route_iterations $stop_file

set markers 0
if {[file exists $report]} {
  set source  [open $report r]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
lappend lines [format "%-6s %d router markers, %d unrouted nets" after $markers $unrouted]
if {$unrouted} {
  write_db ${stem}_unfinished.odb
  error "$unrouted nets are left without wires"
}

# Markers left stay in the database, and sign-off's rule deck judges them
write_db $eco_output

# ----------------------------------------------------------------- timing ----

extract_routed ${stem}.spef
lappend lines [corner_line after]
report_corner_paths ${stem}_timing.rpt

set out [open ${stem}_summary.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
