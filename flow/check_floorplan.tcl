# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed slice against floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set db       [ord::get_db]
set block    [ord::get_db_block]
set tech     [$db getTech]
set die      [$block getDieArea]
set core     [$block getCoreArea]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "check_floorplan: %-4s %-13s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ------------------------------------------------------------ utilisation ----

# Padded start utilisation
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN)
set start_block [[$start getChip] getBlock]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set area 0.0
set bare 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set bare   [expr {$bare + double($width) * [$master getHeight]}]
  if {[$master getName] in $::kit_dense_masters} {
    set width [expr {$width + 2 * [$site getWidth]}]
  }
  set area [expr {$area + double($width) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set core_area  [expr {double([$start_core dx]) * [$start_core dy]}]
set padded     [expr {100.0 * $area / $core_area}]
verdict utilisation [expr {abs($padded - 100 * $floorplan_utilisation) <= 3.0}] \
  [format "%.1f%% padded, %.1f%% bare at the start (target %.0f%%)" $padded [expr {100.0 * $bare / $core_area}] [expr {100 * $floorplan_utilisation}]]

set aspect [expr {double([$core dy]) / [$core dx]}]
verdict aspect [expr {abs($aspect - $floorplan_aspect) <= 0.05}] \
  [format "core %.2f x %.2f um, 1:%.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]

# ----------------------------------------------------------- banks, halos ----

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict banks [expr {[llength $macros] > 0}] "[llength $macros] macros"

# Bank pins facing the core centre
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    lappend pin_x [lindex [$iterm getAvgXY] 1]
  }
  set box     [$inst getBBox]
  set mean    [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set pin_far [expr {abs($mean - $centre)}]
  set body    [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre)}]
  verdict orientation [expr {$pin_far < $body}] "[$inst getName] [$inst getOrient], pins face [expr {$pin_far < $body ? "the centre" : "the edge"}]"
}

# Halos clear of rows and cells
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box  [$inst getBBox]
  set keep [odb::Rect]
  $keep init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
             [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep]} {
      incr rows
    }
  }
  set cells 0
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] getType] ne "BLOCK" && [overlaps [$other getBBox] $keep]} {
      incr cells
    }
  }
  verdict halo [expr {$rows == 0 && $cells == 0}] "[$inst getName] $macro_halo um: $rows rows, $cells cells inside"
}

# ---------------------------------------------------------------- padding ----

# One free site beside each pin-dense cell
set site_width [$site getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_WELLTAP}} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $::kit_dense_masters}]]
}
set unpadded 0
set dense 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 pad
    if {!$pad} continue
    incr dense
    set left  [expr {$i > 0 ? $x1 - [lindex $cells $i-1 1] : $site_width}]
    set right [expr {$i < [llength $cells] - 1 ? [lindex $cells $i+1 0] - $x2 : $site_width}]
    if {$left < $site_width || $right < $site_width} {
      incr unpadded
    }
  }
}
verdict padding [expr {$unpadded == 0}] "$unpadded of $dense pin-dense cells closer than one site to a neighbour"

# ------------------------------------------------------------------- taps ----

# A tap in the own row serves both wells of a cell, otherwise the rows above
# and below must each have one within reach.
set reach [expr {30 * $dbu}]
set taps  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc tap_near {taps y x reach} {
  if {![dict exists $taps $y]} {
    return 0
  }
  foreach tap [dict get $taps $y] {
    if {abs($tap - $x) <= $reach} {
      return 1
    }
  }
  return 0
}
set height [$site getHeight]
set far 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [$box yMin]
  incr cells
  if {[tap_near $taps $y $x $reach]} continue
  if {![tap_near $taps [expr {$y - $height}] $x $reach] || ![tap_near $taps [expr {$y + $height}] $x $reach]} {
    incr far
  }
}
verdict taps [expr {$far == 0}] "[tcl::mathop::+ {*}[lmap {y list} $taps {llength $list}]] taps, $far of $cells cells beyond 30 um"

# ------------------------------------------------------------------- pins ----

set sides {
  north {issue_* load_word_* issue_credit load_credit done_* slice_index* rst_n clk}
  south {store_word_* partial_* writeback_*}
  west  {scan_*}
}
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$want eq "" || $side ne $want} {
    lappend wrong "$name:$side"
  }
  incr checked
}
verdict pins [expr {[llength $wrong] == 0}] "$checked pins, [llength $wrong] on a wrong side [lrange $wrong 0 7]"

# ------------------------------------------------------------------- scan ----

source flow/scan_trace.tcl

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set expected [llength [concat {*}[dict values $scan_chains]]]
set chained 0
set mixed {}
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set members [scan_trace $block $chain]
    incr chained [llength $members]
    set clocks [lsort -unique [lmap inst $members {clock_source [[$inst findITerm CLK] getNet]}]]
    if {[llength $members] == 0 || $clocks ne [list $clock]} {
      lappend mixed "$chain:[llength $members]:$clocks"
    }
  }
}
verdict scan [expr {[llength $mixed] == 0 && $chained == $flops}] \
  "$expected chains, $chained of $flops flops chained, [llength $mixed] broken or mixed $mixed"

# --------------------------------------------------------- routing layers ----

set low  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clow  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set chigh [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
verdict layers [expr {$high eq "M6" && $clow eq "M5" && $chigh eq "M6"}] \
  "signal $low-$high, clock $clow-$chigh"

# -------------------------------------------------------- reserved tracks ----

set m6    [$tech findLayer M6]
set first [expr {round($::kit_m6_reserved_first * $dbu)}]
set step  [expr {round($::kit_m6_reserved_step * $dbu)}]
set half  [expr {round($::kit_m6_width * $dbu) / 2}]
set reserved {}
for {set y $first} {$y < [$die yMax]} {incr y $step} {
  lappend reserved $y
}

# Track lines on reserved centres
set grid [$block findTrackGrid $m6]
set on_track 0
foreach y [$grid getGridY] {
  if {($y - $first) % $step == 0} {
    incr on_track
  }
}

# Die-wide obstructions over reserved tracks
set covered 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} continue
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($y - $first) % $step == 0 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    incr covered
  }
}

# Supply wires, vias and pins touching reserved tracks
proc on_reserved {y1 y2} {
  global first step half
  set low [expr {$y1 - $half - $first}]
  set k   [expr {($low + $step - 1) / $step}]
  expr {$first + $k * $step - $half < $y2}
}
set shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [on_reserved [$box yMin] [$box yMax]]} {
        incr shapes
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m6 && [on_reserved [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]} {
            incr shapes
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6 && [on_reserved [$box yMin] [$box yMax]]} {
        incr shapes
      }
    }
  }
}
verdict reserved [expr {$on_track == 0 && $covered == [llength $reserved] && $shapes == 0}] \
  "[llength $reserved] M6 tracks: $on_track track lines, $covered obstructed, $shapes shapes on them"

# ----------------------------------------------------------------- result ----

if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
