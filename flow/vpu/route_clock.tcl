# -----------------------------------------------------------------------------
# route_clock.tcl : clock leaf delays and clock driver places, routed top
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/$design/m7_grid.tcl
source flow/routed_timing.tcl
source flow/vpu/route_stops.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $sdc_func

# The slow corner alone, as sign-off and check-skew time it
if {$corners ne "ss"} {
  error "route_clock.tcl runs at CORNERS=ss alone, not at '$corners'"
}
set corner ss

set skew_limit  100
set skew_guard  4
set top_reach   6
set setup_guard 10
set eco_delay   BUFx4_ASAP7_75t_L
set delay_step  28.0
set eco_rounds  3
set eco_output  $::env(OUTPUT)
set stem        [file rootname $eco_output]

set lines {}
set spef [file rootname $::env(DATABASE)].spef
if {![file exists $spef]} {
  error "$spef is missing"
}
read_routed $spef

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

remove_fillers
m7_single_grid
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# --------------------------------------------------------------- measure ----

# The slices' own earliest and latest register, from their timing view,
# derated as check-skew derates them
set view [open $slice_views/vpu_slice_$corner.lib r]
set text [read $view]
close $view
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> slice_first] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> slice_last]} {
  error "the slice's $corner view holds no clock tree path"
}

proc pin_of {inst iterm} {
  return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
}

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value] || $value > 1e6} {
    return 1e9
  }
  return $value
}

# Late and early arrival of every clock pin of the top's registers and
# register files, the slices' clock pins, and each side's window: the
# slices' span widened on each side by half of what the limit less the
# guard leaves
proc measure {} {
  global late early slice_late slice_early windows skew_limit skew_guard slice_first slice_last
  foreach name {late early slice_late slice_early} {
    array unset $name
  }
  set clock_pins [all_registers -rise_clock [get_clocks clk] -clock_pins]
  foreach cell [get_cells -filter "ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        lappend clock_pins $pin
      }
    }
  }
  foreach pin $clock_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set late_time  [get_property $pin arrival_max_rise]
    set early_time [get_property $pin arrival_min_rise]
    if {[[$inst getMaster] getName] eq "vpu_slice"} {
      set slice_late($inst)  $late_time
      set slice_early($inst) $early_time
      continue
    }
    set late($iterm)  $late_time
    set early($iterm) $early_time
  }
  # Each side's window ends top_reach after the slices' latest register
  set windows {}
  foreach side {late early} derate {1.05 0.95} {
    set times [lsort -real [lmap {inst time} [array get slice_$side] {set time}]]
    set top   [lsort -real [lmap {iterm time} [array get $side] {set time}]]
    set high  [expr {[lindex $times end] + $derate * $slice_last + $::top_reach}]
    set first [expr {min([lindex $times 0] + $derate * $slice_first, [lindex $top 0])}]
    set last  [expr {max([lindex $times end] + $derate * $slice_last, [lindex $top end])}]
    lappend windows [expr {$high - $skew_limit + $skew_guard}] $high $first $last
  }
}

proc summary {label} {
  global windows
  lassign $windows late_low late_high late_first late_last early_low early_high early_first early_last
  return [format "%-6s late %.1f to %.1f ps (spread %.1f), early %.1f to %.1f ps (spread %.1f); window late %.1f to %.1f, early %.1f to %.1f" \
    $label $late_first $late_last [expr {$late_last - $late_first}] \
    $early_first $early_last [expr {$early_last - $early_first}] $late_low $late_high $early_low $early_high]
}

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# ------------------------------------------------------ register slack ----

# Setup slack at each register's outputs and data inputs before any edit.
# Timing read in the same session after odb edits can report a wrong worst
# slack (-1603 ps against +12.7 ps read afresh in a development run of this
# stage), so every later guard counts from these figures and the delay
# already added to each register.
measure
lappend lines [summary before]
array set out_setup {}
array set in_setup {}
foreach iterm [array names late] {
  set inst [$iterm getInst]
  if {[info exists out_setup($inst)]} continue
  set out_setup($inst) 1e9
  set in_setup($inst)  1e9
  foreach pin_iterm [$inst getITerms] {
    if {[$pin_iterm getNet] eq "NULL" || [[$pin_iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[catch {pin_of $inst $pin_iterm} pin] || ![llength $pin]} continue
    if {[$pin_iterm getIoType] eq "OUTPUT"} {
      set out_setup($inst) [expr {min($out_setup($inst), [slack $pin max])}]
    } elseif {[$pin_iterm getIoType] eq "INPUT" && $pin_iterm ne $iterm} {
      set in_setup($inst) [expr {min($in_setup($inst), [slack $pin max])}]
    }
  }
}

proc leaves {} {
  global late
  set found {}
  foreach iterm [array names late] {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend found $driver $iterm
  }
  return $found
}

# ------------------------------------------------------- late leaves ----

# A leaf buffer whose registers end past the window is fed from the net
# ahead of its driver, one buffer nearer the root, when that driver is a
# buffer too (never across a clock gate), its registers stay inside the
# window and their inputs keep setup_guard beyond the shift
set fed 0
dict for {driver sinks} [leaves] {
  lassign $windows late_low late_high late_first late_last early_low early_high
  set excess -1e9
  set least  1e9
  foreach iterm $sinks {
    set excess [expr {max($excess, $late($iterm) - $late_high, $early($iterm) - $early_high)}]
    set least  [expr {min($least, $late($iterm) - $late_low, $early($iterm) - $early_low)}]
  }
  if {$excess <= 0} continue
  set input  [clock_input $driver]
  set parent [[[$input getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$parent getMaster] getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
    lappend lines [format "%-6s %s is %.1f ps late behind %s, left" skip [$driver getName] $excess \
      [[$parent getMaster] getName]]
    continue
  }
  set parent_input [[$parent findITerm A] getNet]
  set step [expr {[get_property [pin_of $parent [$parent findITerm Y]] arrival_max_rise] -
                  [get_property [pin_of $parent [$parent findITerm A]] arrival_max_rise]}]
  set setup 1e9
  foreach iterm $sinks {
    set inst  [$iterm getInst]
    set setup [expr {min($setup, $in_setup($inst))}]
  }
  if {$step > $least || $setup < $step + $setup_guard} {
    lappend lines [format "%-6s %s is %.1f ps late; one buffer earlier (%.1f ps) leaves %.1f ps of window and %.1f ps of setup, left" \
      skip [$driver getName] $excess $step $least $setup]
    continue
  }
  $input disconnect
  $input connect $parent_input
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set out_setup($inst) [expr {$out_setup($inst) + $step}]
    set in_setup($inst)  [expr {$in_setup($inst) - $step}]
  }
  lappend lines [format "%-6s %s: %d registers %.1f ps late, fed ahead of %s (%.1f ps)" late \
    [$driver getName] [llength $sinks] $excess [$parent getName] $step]
  incr fed
}
measure
lappend lines [summary late]

# ------------------------------------------------------- early leaves ----

# Every leaf whose registers start below the window gets delay cells ahead
# of its driver's clock input, as long as its latest register stays inside
# and its registers' outputs keep setup_guard beyond the delay. The hold
# that the delay takes from paths into those registers is left to the hold
# ECO that follows.
set serial 0
set added_delays 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lassign $windows late_low late_high late_first late_last early_low early_high
  set edited 0
  dict for {driver sinks} [leaves] {
    set need 0.0
    set room 1e9
    foreach iterm $sinks {
      set need [expr {max($need, $late_low - $late($iterm), $early_low - $early($iterm))}]
      set room [expr {min($room, $late_high - $late($iterm), $early_high - $early($iterm))}]
    }
    if {$need <= 0} continue
    set count [expr {int(ceil($need / $delay_step))}]
    set delay [expr {$count * $delay_step}]
    if {$delay > $room} {
      lappend lines [format "%-6s %s needs %.1f ps and has %.1f ps of room, left" skip \
        [$driver getName] $need $room]
      continue
    }
    set setup 1e9
    foreach iterm $sinks {
      set inst  [$iterm getInst]
      set setup [expr {min($setup, $out_setup($inst))}]
    }
    if {$setup < $delay + $setup_guard} {
      lappend lines [format "%-6s %s needs %.1f ps and its registers' outputs have %.1f ps of setup, left" \
        skip [$driver getName] $need $setup]
      continue
    }
    set input [clock_input $driver]
    lassign [$driver getLocation] x y
    for {set link 0} {$link < $count} {incr link} {
      set feed [$input getNet]
      # A second pass continues the first pass's numbers
      incr serial
      while {[$block findNet eco_clock_delay_net$serial] ne "NULL" ||
             [$block findInst eco_clock_delay$serial] ne "NULL"} {
        incr serial
      }
      set net  [odb::dbNet_create $block eco_clock_delay_net$serial]
      $net setSigType CLOCK
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $eco_delay] eco_clock_delay$serial]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $net
      $input disconnect
      $input connect $net
      incr added_delays
    }
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set out_setup($inst) [expr {$out_setup($inst) - $delay}]
      set in_setup($inst)  [expr {$in_setup($inst) + $delay}]
    }
    lappend lines [format "%-6s %s: %d registers, %.1f ps needed, %d x %s" round$round \
      [$driver getName] [llength $sinks] $need $count $eco_delay]
    incr edited
  }
  measure
  lappend lines [summary round$round]
  if {!$edited} break
}
lappend lines [format "%-6s %d leaves fed earlier, %d delay cells" clock $fed $added_delays]

# ------------------------------------------------------- driver places ----

# A register file's clock buffer draws some fifteen times a register's
# current. Placed beside the queue macro's clock pins at the rails' dead
# end, the queue's buffer read 1.64% of VSS drop (R90, R97). Each such
# buffer is moved onto a kept VSS rail stack of its own (a VSS VIA34), the
# nearest one at least 2 um west of its clock pins, on the R0 row whose
# bottom rail the stack serves.
set stacks {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getTechVia] eq "NULL"} continue
    if {[[[$box getTechVia] getBottomLayer] getName] ne "M3"} continue
    lappend stacks [$box getViaXY]
  }
}
# R0 row that holds a point
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] && [$row getOrient] eq "R0"} {
      return $row
    }
  }
  return NULL
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
foreach inst [$block getInsts] {
  if {![string match clock_*_macro_driver [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set pin_x 1e18
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set pin_x [expr {min($pin_x, [[$iterm getBBox] xMin])}]
    }
  }
  set limit [expr {$pin_x - round(2.0 * $dbu)}]
  set best ""
  set distance 1e18
  foreach candidate $stacks {
    lassign $candidate stack_x stack_y
    if {$stack_x > $limit || [row_at $stack_x $stack_y] eq "NULL"} continue
    set d [expr {$limit - $stack_x + abs($stack_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no VSS rail stack west of [$inst getName]"
  }
  set stacks [lsearch -all -inline -not -exact $stacks $best]
  lassign $best stack_x stack_y
  set row_x [[[row_at $stack_x $stack_y] getBBox] xMin]
  set new_x [expr {$row_x + round(($stack_x - $width / 2 - $row_x) / double($site_width)) * $site_width}]
  # A second pass finds the buffer where the first put it
  if {$new_x == $x && $stack_y == $y && [$inst getOrient] eq "R0"} {
    lappend lines [format "%-6s %s stays at (%.3f, %.3f)" supply [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    continue
  }
  $inst setOrient R0
  $inst setLocation $new_x $stack_y
  $inst setPlacementStatus FIRM
  lappend moved $inst
  lappend lines [format "%-6s %s from (%.3f, %.3f) to (%.3f, %.3f)" supply [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$new_x / double($dbu)}] [expr {$stack_y / double($dbu)}]]
}

# ------------------------------------------------------------------ place ----

# New cells, the moved buffers' neighbours and resized cells may move; the
# moved buffers stay on their stacks
set free {}
foreach inst $moved {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ne "PLACED"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      dict set free [$other getName] 1
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free $name]} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lappend lines [format "%-6s %d buffers moved, %d neighbours free to move" supply [llength $moved] [dict size $free]]
measure
lappend lines [summary estimate]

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
  puts "route_clock: [llength $stopped] nets from earlier stops of the router: $stopped"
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
lappend lines [format "%-6s %d nets changed, %d from router stops, %d wires removed" route \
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

write_db $eco_output

# ----------------------------------------------------------------- timing ----

extract_routed ${stem}.spef
measure
lappend lines [summary after]

set out [open ${stem}_summary.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
