# -----------------------------------------------------------------------------
# rules.tcl : manufacturability rule report of a routed database
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set database $::env(DATABASE)
set reserved $::env(RESERVED)

foreach path [list $database $reserved] {
  if {![file isfile $path]} {
    puts "rules: FAIL $level, $path is missing"
    exit 1
  }
}
read_db $database

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Trunk layers by level
switch $level {
  vpu_slice { set trunk_bottom M5 }
  vpu       { set trunk_bottom M6 }
  default   { puts "rules: FAIL unknown level $level"; exit 1 }
}
set trunk_level [[$tech findLayer $trunk_bottom] getRoutingLevel]

proc physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc report_some {label list} {
  foreach entry [lrange $list 0 4] {
    puts "rules:   $label $entry"
  }
}

# ----------------------------------------------------------- routed check ----

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "rules: FAIL $level, no net of $database has detailed routing"
  exit 1
}

# ------------------------------------------------------ pin-dense padding ----

# A cell with five or more signal pins, and every scan flop, needs one site
# of space to the nearest standard cell on each side in its row. Fill and
# tap cells may sit in that space.
set site [[lindex [$block getRows] 0] getSite]
set clearance [$site getWidth]

set dense_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {![$master isBlock] && ($signals >= 5 || [string match SDFH* [$master getName]])} {
      dict set dense_masters [$master getName] 1
    }
  }
}

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set dense_count 0
set unpadded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] low high inst
    if {![dict exists $dense_masters [[$inst getMaster] getName]]} continue
    incr dense_count
    set left  [expr {$i > 0 ? $low - [lindex $cells $i-1 1] : $clearance}]
    set right [expr {$i < $count - 1 ? [lindex $cells $i+1 0] - $high : $clearance}]
    if {$left < $clearance || $right < $clearance} {
      lappend unpadded "[$inst getName] ([[$inst getMaster] getName]) left [expr {$left / double($dbu)}] right [expr {$right / double($dbu)}] um"
    }
  }
}

# -------------------------------------------------------- reserved tracks ----

# The floorplan lists the reserved centres. The axis tells whether the
# tracks run east-west (y) or north-south (x).
set stream [open $reserved r]
set header [gets $stream]
if {![regexp {Reserved (M\d+) track centres, ([xy]) in um} $header -> layer_name axis]} {
  puts "rules: FAIL $level, unparsed header in $reserved: $header"
  exit 1
}
set centres {}
while {[gets $stream line] >= 0} {
  if {![string is double -strict $line]} {
    puts "rules: FAIL $level, unparsed line in $reserved: $line"
    exit 1
  }
  lappend centres [expr {round($line * $dbu)}]
}
close $stream
set reserved_layer [$tech findLayer $layer_name]
set first [lindex $centres 0]
set step  [expr {[lindex $centres 1] - $first}]
for {set i 1} {$i < [llength $centres]} {incr i} {
  if {[lindex $centres $i] - [lindex $centres $i-1] != $step} {
    puts "rules: FAIL $level, reserved centres in $reserved are not evenly spaced"
    exit 1
  }
}
set half [expr {[$reserved_layer getWidth] / 2}]

# A rectangle touches a reserved track when its extent across the tracks
# reaches the band of a centre
proc on_reserved {x1 y1 x2 y2} {
  global axis first step half centres
  if {$axis eq "y"} {
    set low $y1
    set high $y2
  } else {
    set low $x1
    set high $x2
  }
  set n [expr {max(0, int(ceil(double($low - $half - $first) / $step)))}]
  if {$n >= [llength $centres]} {
    return 0
  }
  return [expr {$first + $n * $step <= $high + $half}]
}

# Layer and corners of a wire box, or of each layer of a via. A via's
# origin follows from its placed box and the via's own bounding box.
proc layer_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  set bounds [$via getBBox]
  set dx [expr {[$shape xMin] - [$bounds xMin]}]
  set dy [expr {[$shape yMin] - [$bounds yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
  return $boxes
}

set touching {}

# Signal wires and their vias
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set itr   [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      foreach box [layer_boxes $shape] {
        lassign $box layer x1 y1 x2 y2
        if {$layer eq $reserved_layer && [on_reserved $x1 $y1 $x2 $y2]} {
          lappend touching "[$net getName] wire ($x1 $y1 $x2 $y2)"
        }
      }
    }
  }
}

# Special wires, power included
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach box [layer_boxes $sbox] {
        lassign $box layer x1 y1 x2 y2
        if {$layer eq $reserved_layer && [on_reserved $x1 $y1 $x2 $y2]} {
          lappend touching "[$net getName] special ($x1 $y1 $x2 $y2)"
        }
      }
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $reserved_layer} continue
      if {[on_reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend touching "[$bterm getName] pin ([$box xMin] [$box yMin] [$box xMax] [$box yMax])"
      }
    }
  }
}

# Instance pins on the reserved layer, of macros and hardened blocks only.
# A pin box is turned with the instance and moved with its placed outline.
proc placed_box {inst x1 y1 x2 y2} {
  set master [$inst getMaster]
  set turn [dict get {R0 {1 0 0 1} MY {-1 0 0 1} MX {1 0 0 -1} R180 {-1 0 0 -1}
                      R90 {0 -1 1 0} R270 {0 1 -1 0} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}} [$inst getOrient]]
  lassign $turn a b c d
  set corners {}
  foreach {x y} [list $x1 $y1 $x2 $y2 0 0 [$master getWidth] [$master getHeight]] {
    lappend corners [expr {$a * $x + $b * $y}] [expr {$c * $x + $d * $y}]
  }
  lassign $corners px1 py1 px2 py2 mx1 my1 mx2 my2
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - min($mx1, $mx2)}]
  set dy [expr {[$box yMin] - min($my1, $my2)}]
  return [list [expr {min($px1, $px2) + $dx}] [expr {min($py1, $py2) + $dy}] \
               [expr {max($px1, $px2) + $dx}] [expr {max($py1, $py2) + $dy}]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $reserved_layer} continue
        lassign [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[on_reserved $x1 $y1 $x2 $y2]} {
          lappend touching "[$inst getName]/[[$iterm getMTerm] getName] pin ($x1 $y1 $x2 $y2)"
        }
      }
    }
  }
}

# ------------------------------------------------------------ clock trunk ----

# Trunk nets run from a clock port to the last buffer stage: every net that
# drives a buffer, an inverter, a clock gate's clock pin or a hardened
# slice. Nets that drive only register and macro clock pins are leaves.
set roots {}
foreach name {clk apb_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend roots [$bterm getNet]
  }
}
if {[llength $roots] == 0} {
  puts "rules: FAIL $level, no clock port found"
  exit 1
}

set trunk {}
set queue $roots
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $trunk [$net getName]]} continue
  set is_trunk 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next   ""
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {$master eq "vpu_slice"} {
      set is_trunk 1
    }
    if {$next ne "" && $next ne "NULL"} {
      set is_trunk 1
      lappend queue $next
    }
  }
  if {$is_trunk} {
    dict set trunk [$net getName] $net
  }
}

# Pin access is a segment that lies within 1 um of one of the net's pins
set reach [expr {round(1.0 * $dbu)}]
set low_segments {}
dict for {name net} $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] >= $trunk_level} continue
      set access 0
      foreach pin $pins {
        if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach &&
            [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
          set access 1
          break
        }
      }
      if {!$access} {
        lappend low_segments "$name [[$shape getTechLayer] getName] ([$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax])"
      }
    }
  }
}

# ----------------------------------------------------------------- report ----

set counts [list [llength $unpadded] [llength $touching] [llength $low_segments]]
puts [format "rules: %-4s unpadded pin-dense cells    %6d of %d" \
  [expr {[lindex $counts 0] ? "FAIL" : "PASS"}] [lindex $counts 0] $dense_count]
report_some unpadded $unpadded
puts [format "rules: %-4s shapes on reserved %s tracks %6d (%d tracks)" \
  [expr {[lindex $counts 1] ? "FAIL" : "PASS"}] $layer_name [lindex $counts 1] [llength $centres]]
report_some reserved $touching
puts [format "rules: %-4s clock trunk segments below %s %6d on %d trunk nets, pin access within %.1f um" \
  [expr {[lindex $counts 2] ? "FAIL" : "PASS"}] $trunk_bottom [lindex $counts 2] [dict size $trunk] \
  [expr {double($reach) / $dbu}]]
report_some trunk $low_segments

if {[lindex $counts 0] || [lindex $counts 1] || [lindex $counts 2]} {
  puts "rules: FAIL $level, [join $counts { / }] violations"
  exit 1
}
puts "rules: PASS $level, $database"
