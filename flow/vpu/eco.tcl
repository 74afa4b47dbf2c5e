# -----------------------------------------------------------------------------
# eco.tcl : vpu clock tree and hold ECO, incremental route
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/$design/m7_grid.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

# ------------------------------------------------------------------ phase ----

# Three sessions, one corner each, as sign-off times them. With both corners
# loaded the top's port budgets count from one mean arrival for both.
#   clock  slow corner, tree edits
#   hold   fast corner, hold repair after the tree edits
#   route  slow corner, timing check, fill and incremental route
set phase  [expr {[info exists ::env(PHASE)] ? $::env(PHASE) : "clock"}]
set phases {clock ss hold ff route ss}
if {![dict exists $phases $phase]} {
  error "PHASE is clock, hold or route, not '$phase'"
}
set corner [lindex $corners 0]
if {$corners ne [dict get $phases $phase]} {
  error "eco.tcl PHASE=$phase runs at CORNERS=[dict get $phases $phase] alone, not at '$corners'"
}

# ECO_ROUTE=0 stops after the global route, where the ECO is a stage ahead
# of the detailed route
set route   [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set outputs [dict create clock $build/7_1_eco.odb hold $build/7_2_eco.odb route $build/7_eco.odb]
set output  [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : [dict get $outputs $phase]}]
set stem    [file rootname $output]

# ---------------------------------------------------------------- settings ----

set skew_limit     100
set skew_guard     6
set setup_guard    10
set hold_guard     12
set eco_delay      BUFx4_ASAP7_75t_L
set delay_step     28.0
set leaf_slew      62
set feed_reach     20
set feeds_per_net  3
set eco_rounds     6
set hold_room      120

# --------------------------------------------------------------- procedures ----

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[string match BUF* $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return NULL
}

# Names of new cells and nets
set serial 0
proc new_name {kind} {
  global serial
  return eco_${kind}[incr serial]
}

# --------------------------------------------------------------- measure ----

# The slices' own earliest and latest register, from their timing view. The
# view carries no derate and the flat check applies the top's, so each side
# is derated here as the check does.
set view [open $slice_views/vpu_slice_$corner.lib r]
set text [read $view]
close $view
regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> slice_first
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> slice_last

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

# Late and early clock arrival of every register and register file clock
# pin of the top and each slice's clock pin. Then, for each register, how
# far each side lies inside its window (low, positive when inside) and
# beyond it (high, positive when outside).
proc measure {} {
  global late early low high slice_late slice_early enable skew_limit skew_guard \
    slice_first slice_last windows
  read_constraints $::sdc_func
  estimate_parasitics -global_routing
  sta::worst_slack_cmd max
  foreach name {late early low high slice_late slice_early enable} {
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
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set late_time  [get_property $pin arrival_max_rise]
    set early_time [get_property $pin arrival_min_rise]
    if {[[$inst getMaster] getName] eq "vpu_slice"} {
      set slice_late($inst)  $late_time
      set slice_early($inst) $early_time
      continue
    }
    if {![info exists late($inst)] || $late_time > $late($inst)} {
      set late($inst) $late_time
    }
    if {![info exists early($inst)] || $early_time < $early($inst)} {
      set early($inst) $early_time
    }
  }

  # The slices' registers span from the earliest pin plus their first to
  # the latest pin plus their last. All registers must lie within
  # skew_limit less skew_guard, so the top's take a window around the
  # slices' span, each side widened by half of what the span leaves.
  set windows {}
  foreach side {late early} derate {1.05 0.95} {
    set times [lsort -real [lmap {inst time} [array get slice_$side] {set time}]]
    set first [expr {[lindex $times 0] + $derate * $slice_first}]
    set last  [expr {[lindex $times end] + $derate * $slice_last}]
    set half  [expr {($skew_limit - $skew_guard - ($last - $first)) / 2.0}]
    lappend windows [expr {$first - $half}] [expr {$last + $half}]
  }
  lassign $windows late_low late_high early_low early_high
  foreach inst [array names late] {
    set low($inst)  [expr {min($late($inst) - $late_low, $early($inst) - $early_low)}]
    set high($inst) [expr {max($late($inst) - $late_high, $early($inst) - $early_high)}]
  }

  # Enable slack of each clock gate
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set enable($inst) [slack [pin_of $inst [$inst findITerm ENA]] max]
    }
  }
}

# For each cell of the tree: the least room below its registers on the
# early side, the most excess on the late side, and whether a slice lies
# below, which keeps it as it is
proc walk {inst {gate root}} {
  global low high slice_late range fixed children gate_above
  set children($inst) {}
  set fixed($inst) 0
  set gate_above($inst) $gate
  set room   1e9
  set excess -1e9
  if {[info exists slice_late($inst)]} {
    set fixed($inst) 1
  } elseif {[info exists low($inst)]} {
    set room   $low($inst)
    set excess $high($inst)
  } else {
    set net [clock_output $inst]
    if {$net ne "NULL"} {
      set below [expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : $gate}]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set child [$iterm getInst]
        if {[string match clkload* [$child getName]]} continue
        walk $child $below
        lappend children($inst) $child
        lassign $range($child) child_room child_excess
        set room   [expr {min($room, $child_room)}]
        set excess [expr {max($excess, $child_excess)}]
        if {$fixed($child)} {
          set fixed($inst) 1
        }
      }
    }
  }
  set range($inst) [list $room $excess]
}

proc build_tree {} {
  global range fixed children gate_above root tree_nets
  foreach name {range fixed children gate_above} {
    array unset $name
  }
  unset -nocomplain tree_nets
  set root [[lindex [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] 0] getInst]
  walk $root
}

proc input_arrival {inst} {
  return [get_property [pin_of $inst [clock_input $inst]] arrival_max_rise]
}

proc summary {label} {
  global late early slice_late slice_early windows
  set lines {}
  foreach side {late early} {
    set times [lsort -real -index 0 [lmap {inst time} [array get $side] {list $time [$inst getName]}]]
    set pins  [lmap {inst time} [array get slice_$side] {format "%s %.1f" [$inst getName] $time}]
    lappend lines [format "%-6s %-5s top registers %.1f (%s) to %.1f (%s), spread %.1f ps" \
      $label $side [lindex $times 0 0] [lindex $times 0 1] [lindex $times end 0] [lindex $times end 1] \
      [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
    lappend lines [format "%-6s %-5s slice clock pins %s" $label $side [join [lsort $pins] {, }]]
  }
  lassign $windows late_low late_high early_low early_high
  lappend lines [format "%-6s window late %.1f to %.1f ps, early %.1f to %.1f ps (guard included)" \
    $label $late_low $late_high $early_low $early_high]
  lappend lines [format "%-6s setup %.1f ps, hold %.1f ps" $label [worst_slack -max] [worst_slack -min]]
  foreach line $lines {
    puts "eco: $line"
  }
  return $lines
}

# ------------------------------------------------------------------ edits ----

# Cells added, resized or moved, the only ones that legalisation may move
array set changed {}

proc mark {inst} {
  set ::changed($inst) 1
}

# A chain of delay buffers ahead of a cell's clock input
proc add_delays {inst count} {
  global eco_delay
  set iterm [clock_input $inst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set input [$iterm getNet]
    set net   [add_net [new_name delay_net]]
    mark [add_buffer $eco_delay [new_name delay] $x $y $input $net]
    $iterm disconnect
    $iterm connect $net
  }
}

# The cell is fed from the net ahead of its driver instead, one buffer
# nearer the root
proc feed_from_above {inst} {
  set iterm  [clock_input $inst]
  set parent [[[$iterm getNet] getFirstOutput] getInst]
  set above  [[$parent findITerm A] getNet]
  $iterm disconnect
  $iterm connect $above
}

proc parent_of {inst} {
  set driver [[[clock_input $inst] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc can_feed_from_above {inst} {
  global fixed feed_reach
  set parent [parent_of $inst]
  if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]] ||
      ![info exists fixed($parent)] || $fixed($parent)} {
    return 0
  }
  set grand [parent_of $parent]
  if {$grand eq "NULL" || ![info exists fixed($grand)] || $fixed($grand)} {
    return 0
  }
  # Only a cell beside the net above, so that its wire does not grow.
  # Without this, a trial on R62's global route left store entry registers
  # at 684 ps at the slow corner, against 539 ps for the latest before.
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set near 1e18
  foreach iterm [[[$parent findITerm A] getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] other_x other_y
    set near [expr {min($near, abs($other_x - $x) + abs($other_y - $y))}]
  }
  return [expr {$near <= $feed_reach * $dbu}]
}

# Nets of the tree with their gate and pin places, read once a round
proc tree_nets {} {
  global fixed low gate_above tree_nets
  if {[info exists tree_nets]} {
    return $tree_nets
  }
  set tree_nets {}
  foreach cell [array names fixed] {
    if {$fixed($cell) || [info exists low($cell)]} continue
    set net [clock_output $cell]
    if {$net eq "NULL"} continue
    set gate [expr {[string match ICG* [[$cell getMaster] getName]] ? $cell : $gate_above($cell)}]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list {*}[[$iterm getInst] getLocation] $iterm]
    }
    lappend tree_nets [list $cell $net $gate $pins]
  }
  return $tree_nets
}

# The cell is fed from another net of its own clock gate that passes within
# feed_reach of it and carries the clock earlier. The tree builder hangs some
# leaves on a far branch of their gate: on R85's global route two load port
# registers had their clock run 160 um east and back, 17 ps past the window,
# while the gate's west branch passed 8 um from their buffer.
proc feed_from_beside {inst room excess} {
  global gate_above feed_reach setup_guard hold_guard fed_into feeds_per_net
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm   [clock_input $inst]
  set input   [$iterm getNet]
  set arrival [input_arrival $inst]
  lassign [$inst getLocation] x y
  set found {}
  foreach entry [tree_nets] {
    lassign $entry cell net gate pins
    if {$gate ne $gate_above($inst) || $cell eq $inst || $net eq $input} continue
    set near 1e18
    foreach pin $pins {
      lassign $pin other_x other_y other
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $near} {
        set near    $distance
        set nearest $other
      }
    }
    if {$near > $feed_reach * $dbu || [incr fed_into($net) 0] >= $feeds_per_net} continue
    set gain [expr {$arrival - [get_property [pin_of [$nearest getInst] $nearest] arrival_max_rise]}]
    if {$gain <= 0 || $gain > $room} continue

    # A net below the cell would close a loop
    set above [parent_of $cell]
    while {$above ne "NULL" && $above ne $inst} {
      set above [parent_of $above]
    }
    if {$above ne $inst} {
      lappend found [list $gain $net $cell]
    }
  }
  if {![llength $found]} {
    return 0
  }

  # Enough gain first, then the gain nearest the middle of the room
  set most [expr {min([outside_slack $inst setup capture] - $setup_guard,
                      [outside_slack $inst hold launch] - $hold_guard)}]
  set middle [expr {($excess + $room) / 2.0}]
  set best   {}
  foreach entry $found {
    set gain [lindex $entry 0]
    if {$gain > $most} continue
    set score [expr {$gain >= $excess ? abs($gain - $middle) : 1e6 - $gain}]
    if {![llength $best] || $score < [lindex $best 0]} {
      set best [list $score {*}$entry]
    }
  }
  if {![llength $best]} {
    return 0
  }
  lassign $best score gain net cell
  $iterm disconnect
  $iterm connect $net
  incr fed_into($net)
  puts [format "eco: %s fed from beside, from the net of %s, %.1f ps late, gain about %.1f ps" \
    [$inst getName] [$cell getName] $excess $gain]
  return 1
}

proc editable {inst} {
  global fixed low
  if {$fixed($inst) || [info exists low($inst)]} {
    return 0
  }
  return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]
}

# Registers, register files and clock gates at or below a cell
proc sinks_below {inst} {
  global children low
  if {[info exists low($inst)]} {
    return [list $inst]
  }
  set sinks {}
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend sinks $inst
  }
  foreach child $children($inst) {
    lappend sinks {*}[sinks_below $child]
  }
  return $sinks
}

# Worst slack of the paths between the sinks below a cell and the rest of
# the design, on the side that a clock move of the cell worsens: setup of
# what they capture for a move earlier, hold of what they capture for a
# move later (and the reverse for what they launch). Paths with both ends
# below the cell keep their slack, as both ends move.
proc outside_slack {inst check end} {
  set sinks [sinks_below $inst]
  set names {}
  set pins  {}
  foreach sink $sinks {
    set name [string map {\\ {}} [$sink getName]]
    dict set names $name 1
    foreach iterm [$sink getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set mterm [[$iterm getMTerm] getName]
      if {$end eq "capture" && [$iterm getIoType] eq "INPUT" && $mterm ni {CLK clk rclk wclk}} {
        lappend pins [pin_of $sink $iterm]
      }
      if {$end eq "launch" && $mterm in {CLK clk rclk wclk} && ![string match ICG* [[$sink getMaster] getName]]} {
        lappend pins [pin_of $sink $iterm]
      }
    }
  }
  if {![llength $pins]} {
    return 1e9
  }
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set option [expr {$end eq "capture" ? "-to" : "-from"}]
  set ends [find_timing_paths $option $pins -path_delay $side -group_path_count 400 \
              -endpoint_path_count 4 -unique_paths_to_endpoint -sort_by_slack]
  foreach path_end $ends {
    set other [expr {$end eq "capture" ? [get_property $path_end startpoint] : [get_property $path_end endpoint]}]
    set cells [get_cells -quiet -of_objects $other]
    if {[llength $cells] && [dict exists $names [get_full_name $cells]]} continue
    return [get_property $path_end slack]
  }
  return 1e9
}

# Top down from the root: a cell whose registers are all late is fed from
# one buffer nearer the root, and delay buffers go ahead of a cell whose
# registers are all early, each where the paths to the rest of the design
# keep their margins. Moving a clock earlier by t takes t from the setup
# slack of what it captures and from the hold slack of what it launches; a
# delay does the opposite. A net takes at most feeds_per_net cells fed from
# below it a round, since each adds its load. Cells below an edited one
# wait for the next round.
proc balance {inst shift} {
  global range delay_step setup_guard hold_guard edits fed_into feeds_per_net
  lassign $range($inst) room excess
  set room   [expr {$room + $shift}]
  set excess [expr {$excess + $shift}]
  if {$room >= 0 && $excess <= 0} {
    return
  }
  if {[editable $inst]} {
    if {$excess > 0 && $shift == 0 && [can_feed_from_above $inst]} {
      set parent [parent_of $inst]
      set above  [[$parent findITerm A] getNet]
      set gain   [expr {[input_arrival $inst] - [input_arrival $parent]}]
      if {$room - $gain >= 0 && [incr fed_into($above) 0] < $feeds_per_net &&
          [outside_slack $inst setup capture] - $gain >= $setup_guard &&
          [outside_slack $inst hold launch] - $gain >= $hold_guard} {
        feed_from_above $inst
        incr fed_into($above)
        incr edits(fed)
        puts [format "eco: %s fed from above, %.1f ps late, gain about %.1f ps" \
          [$inst getName] $excess $gain]
        return
      }
    }
    if {$excess > 0 && $shift == 0 && [feed_from_beside $inst $room $excess]} {
      incr edits(beside)
      return
    }
    if {$room < 0} {
      set count [expr {int(ceil(-$room / $delay_step))}]
      set most  [expr {int(floor(-$excess / $delay_step))}]
      set count [expr {min($count, $most)}]
      if {$count > 0} {
        set room_setup [outside_slack $inst setup launch]
        set room_hold  [outside_slack $inst hold capture]
        set most [expr {int(floor((min($room_setup - $setup_guard, $room_hold - $hold_guard) - $shift) / $delay_step))}]
        set count [expr {min($count, $most)}]
      }
      if {$count > 0} {
        add_delays $inst $count
        incr edits(delays) $count
        puts [format "eco: %s %d delay buffer(s), %.1f ps early" [$inst getName] $count [expr {-$room}]]
        set shift [expr {$shift + $count * $delay_step}]
        if {$room + $count * $delay_step >= 0} {
          return
        }
      }
    }
  }
  foreach child $::children($inst) {
    balance $child $shift
  }
}

# Registers of the top that capture with less than setup_guard get delay
# buffers ahead of their leaf, where what the leaf's registers capture and
# launch elsewhere keeps its margins
proc rescue_setup {} {
  global setup_guard hold_guard delay_step fixed
  set leaves {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                      -slack_max $setup_guard -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[dict exists $leaves $leaf] || ![info exists fixed($leaf)] || ![editable $leaf]} continue
    dict set leaves $leaf [get_property $path_end slack]
  }

  # Edits only after the paths are read, as each edit clears them
  set plan {}
  dict for {leaf slack} $leaves {
    set count [expr {max(1, int(ceil(($setup_guard - $slack) / $delay_step)))}]

    # The delays must leave the leaf's registers inside the window. In the
    # last round of R85's ECO a delay for the scan-in path of a store entry
    # took its registers 20 ps past it, with no round left to see that.
    lassign $::range($leaf) room excess
    set count [expr {min($count, int(floor(-$excess / $delay_step)))}]
    if {$count < 1} {
      puts [format "eco: %s captures at %.1f ps setup slack, no room in the window for a delay" \
        [$leaf getName] $slack]
      continue
    }
    set room  [expr {min([outside_slack $leaf hold capture] - $hold_guard,
                         [outside_slack $leaf setup launch] - $setup_guard)}]
    if {$count * $delay_step > $room} {
      puts [format "eco: %s captures at %.1f ps setup slack, no room for a delay" [$leaf getName] $slack]
      continue
    }
    lappend plan $leaf $count $slack
  }
  set added 0
  foreach {leaf count slack} $plan {
    add_delays $leaf $count
    incr added $count
    puts [format "eco: %s captures at %.1f ps setup slack, %d delay buffer(s)" [$leaf getName] $slack $count]
  }
  return $added
}

# Leaf nets whose clock pins see more than leaf_slew at the slow corner.
# Their slew at TT, which the specification limits to 60 ps, runs some 12%
# below the slow corner's (R62's tree on global routes).
proc slow_leaves {} {
  global fixed leaf_slew
  set slow {}
  foreach name [array names fixed] {
    if {$fixed($name)} continue
    set net [clock_output $name]
    if {$net eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set sink [$iterm getInst]
      if {![regexp {^(SDF|ICG)} [[$sink getMaster] getName]]} continue
      set slew [get_property [pin_of $sink $iterm] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $leaf_slew} {
      lappend slow [list $name $worst]
    }
  }
  return $slow
}

# Sinks of a net, west to east, without the tree builder's dummy loads
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
  return [lsort -integer -index 0 $sinks]
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Two groups at the widest gap of the middle half, the driver at the west
# group's centre and a copy at the east group's centre
proc split_leaf {head} {
  set net   [clock_output $head]
  set sinks [net_sinks $net]
  set count [llength $sinks]
  set cut   [expr {max(1, $count / 4)}]
  set gap   -1
  for {set i [expr {max(1, $count / 4)}]} {$i <= [expr {min($count - 1, (3 * $count + 3) / 4)}]} {incr i} {
    set width [expr {[lindex $sinks $i 0] - [lindex $sinks [expr {$i - 1}] 0]}]
    if {$width > $gap} {
      set gap $width
      set cut $i
    }
  }
  set west [lrange $sinks 0 [expr {$cut - 1}]]
  set east [lrange $sinks $cut end]
  $head setLocation {*}[centre $west]
  mark $head
  set piece [add_net [new_name split_net]]
  set copy  [add_buffer [[$head getMaster] getName] [new_name split] {*}[centre $east] \
    [[$head findITerm A] getNet] $piece]
  mark $copy
  foreach sink $east {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $piece
  }
  lappend ::sped $head $copy
  return [list [llength $west] [llength $east]]
}

# A register leaf's buffer is sized up one step, then split
proc speed_leaf {head} {
  set master [[$head getMaster] getName]
  set sizes  {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set gates  0
  foreach sink [net_sinks [clock_output $head]] {
    if {[string match ICG* [[[[lindex $sink 2] getInst] getMaster] getName]]} {
      incr gates
    }
  }
  set index [lsearch $sizes $master]
  if {!$gates && $index >= 0 && $index < [llength $sizes] - 1} {
    $head swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    mark $head
    lappend ::sped $head
    return "sized to [lindex $sizes [expr {$index + 1}]]"
  }
  return "split into [join [split_leaf $head] { and }]"
}

# ------------------------------------------------------------ legalise ----

# Unchanged cells stay where they are, so only new, resized and moved cells
# move in legalisation
proc legalise {} {
  global changed
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[info exists changed($inst)]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------- checks ----

# Worst setup and hold at the session's corner, both to be met
proc require_met {label} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  set line  [format "%-6s %s setup %.1f ps, hold %.1f ps" $label $::corner $setup $hold]
  puts "eco: $line"
  if {$setup < 0 || $hold < 0} {
    error "[string trim $line], not met"
  }
  return $line
}

# --------------------------------------------------------------- snapshot ----

# Each signal net's pins and their places, to find the nets that the edits
# touch
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

proc changed_nets {} {
  global before
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    lappend names $name
  }
  return $names
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}

# The nets that the earlier phases changed come with their database, and
# the route phase removes their wires
set earlier {}
if {$phase ne "clock"} {
  set list [file rootname $::env(DATABASE)]_nets.txt
  if {![file exists $list]} {
    error "$list is missing, so the nets changed by the earlier phases are unknown"
  }
  set source  [open $list r]
  set earlier [split [string trim [read $source]] \n]
  close $source
}

set lines {}
remove_fillers

# ------------------------------------------------------------ clock edits ----

if {$phase eq "clock"} {
  m7_single_grid
  set_global_routing_layer_adjustment M2-M6 0.25
  measure
  build_tree
  lappend lines {*}[summary before]

  # Each trunk buffer that feeds slice clock drivers moves to the centre of
  # those drivers, so that every slice sees the same wire. R62's trunk had
  # them beside the inner slices' drivers, and slices 1 and 2 saw the clock
  # 19 ps before 0 and 3 at the slow corner, which with the slices' own 77 ps
  # left the top no room within the specification's skew.
  global_route -start_incremental
  set feeds {}
  foreach slice [array names slice_late] {
    set driver [[[[$slice findITerm clk] getNet] getFirstOutput] getInst]
    set feeder [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    dict lappend feeds $feeder [list {*}[$driver getLocation] $driver]
  }
  dict for {feeder drivers} $feeds {
    if {[llength $drivers] < 2} continue
    $feeder setLocation {*}[centre $drivers]
    mark $feeder
    puts "eco: [$feeder getName] moved to the centre of [llength $drivers] slice clock drivers"
  }
  legalise
  global_route -end_incremental
  measure
  build_tree

  # Each round first speeds up slow leaves, then delays the clock gates whose
  # enable lacks margin, then balances the tree into the window, and ends in
  # an incremental global route and fresh arrivals
  set sped {}
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    global_route -start_incremental
    array set edits {leaves 0 gates 0 fed 0 beside 0 delays 0}
    array unset fed_into

    # A leaf sped up in the last round brings its registers' and gates'
    # clocks earlier, which their captured paths may not take
    foreach head $sped {
      set slack [outside_slack $head setup capture]
      if {$slack < $setup_guard} {
        set count [expr {int(ceil(($setup_guard - $slack) / $delay_step))}]
        add_delays $head $count
        incr edits(gates)
        puts [format "eco: round %d, %s captures at %.1f ps setup slack, %d delay buffer(s)" \
          $round [$head getName] $slack $count]
      }
    }
    set sped {}
    foreach entry [slow_leaves] {
      lassign $entry head slew
      puts [format "eco: round %d, %s leaf slew %.1f ps, %s" $round [$head getName] $slew [speed_leaf $head]]
      incr edits(leaves)
    }
    foreach inst [array names fixed] {
      if {$fixed($inst) || ![string match ICG* [[$inst getMaster] getName]]} continue
      set slack $enable($inst)
      if {$slack < $setup_guard} {
        add_delays $inst 1
        incr edits(gates)
        puts [format "eco: round %d, %s enable slack %.1f ps, clock delayed" $round [$inst getName] $slack]
      }
    }
    balance $root 0
    incr edits(delays) [rescue_setup]
    set total [expr {$edits(leaves) + $edits(gates) + $edits(fed) + $edits(beside) + $edits(delays)}]
    puts [format "eco: round %d, %d leaves, %d gates, %d fed from above, %d fed from beside, %d delay buffers" \
      $round $edits(leaves) $edits(gates) $edits(fed) $edits(beside) $edits(delays)]
    legalise
    global_route -end_incremental
    measure
    build_tree
    if {!$total} break
  }
  lappend lines {*}[summary after]
  m7_kept_grids

  set added 0
  foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} {
      incr added
    }
  }
  lappend lines [format "%-6s %d cells added" after $added]

  # Nets with less setup slack at the slow corner than hold_room are kept
  # out of the fast corner's hold repair. A first trial put an HB4xp67 on
  # the store_ready input for 3.4 ps of fast-corner hold margin, which took
  # 106 ps there and left the store buffers' output gates at -67 ps setup.
  set tight {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set worst 1e9
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set worst [expr {min($worst, [slack [pin_of [$iterm getInst] $iterm] max])}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set worst [expr {min($worst, [slack [get_ports [$bterm getName]] max])}]
      }
    }
    if {$worst < $hold_room} {
      lappend tight [$net getName]
    }
  }
  set out [open ${stem}_tight.txt w]
  puts $out [join $tight \n]
  close $out
  lappend lines [format "%-6s %d nets under %d ps setup slack" after [llength $tight] $hold_room]
}

# ------------------------------------------------------------ hold repair ----

# The tree edits guard hold at the slow corner alone. On the global route
# they took the fast corner's worst hold from 7.6 to -0.6 ps, with 113
# endpoints under hold_margin against 2 before. The fast corner repairs
# its hold as flow/vpu/repair.tcl does, with only the new cells free to move.
if {$phase eq "hold"} {
  m7_single_grid
  set_global_routing_layer_adjustment M2-M6 0.25
  estimate_parasitics -global_routing
  lappend lines [format "%-6s %s setup %.1f ps, hold %.1f ps" before $corner \
    [worst_slack -max] [worst_slack -min]]

  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set list [file rootname $::env(DATABASE)]_tight.txt
  if {![file exists $list]} {
    error "$list is missing, so the nets with little slow-corner setup slack are unknown"
  }
  set source [open $list r]
  set kept {}
  foreach name [split [string trim [read $source]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$list names net $name, which the database lacks"
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  close $source

  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
  foreach net $kept {
    $net setDoNotTouch 0
  }
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    mark $inst
  }
  legalise
  global_route -end_incremental
  estimate_parasitics -global_routing
  lappend lines [require_met after]
  lappend lines [format "%-6s %d nets kept out of the repair" before [llength $kept]]
  lappend lines [format "%-6s %d hold buffers added" after $added]
  m7_kept_grids
}

# ----------------------------------------------------------- timing check ----

# Hold buffers of the fast corner can take the slow corner's setup, which
# the fast corner's repair does not see
if {$phase eq "route"} {
  estimate_parasitics -global_routing
  lappend lines [require_met before]

  # On a global route the detailed route places fill after it, as route.tcl
  # does, since fill placed ahead slows the router's first pass
  if {$route} {
    set fillers {}
    foreach master $filler_masters {
      foreach vt {L R SL} {
        lappend fillers [regsub {_[A-Z]+$} $master _$vt]
      }
    }
    filler_placement $fillers
    global_connect
  }
  check_placement -verbose
}

# ------------------------------------------------------------ changed nets ----

set names [lsort -unique [concat $earlier [changed_nets]]]
set out   [open ${stem}_nets.txt w]
foreach name $names {
  puts $out $name
}
close $out
lappend lines [format "%-6s %d nets changed by the ECO so far" $phase [llength $names]]

# ---------------------------------------------------------------- reroute ----

# Wires of every net whose pins changed in any phase are removed, so the
# router builds them again from the new guides
if {$phase eq "route"} {
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: [llength $names] nets changed, $cleared wires removed"

  if {$route} {
    set_routing_layers -signal $route_bottom_layer-$route_top_layer
    detailed_route \
      -droute_end_iter      $route_iterations \
      -output_drc           ${stem}_drc.rpt \
      -verbose 1

    set markers 0
    if {[file exists ${stem}_drc.rpt]} {
      set source  [open ${stem}_drc.rpt r]
      set markers [regexp -all -line {^\s*violation type:} [read $source]]
      close $source
    }
    if {$markers} {
      write_db ${stem}_unfinished.odb
      error "the incremental route left $markers markers"
    }
    lappend lines [format "%-6s %d router markers" after $markers]
  }
}

# ---------------------------------------------------------------- reports ----

set out [open ${stem}_$phase.txt w]
puts $out [join $lines \n]
close $out

write_db $output
