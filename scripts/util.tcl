# -----------------------------------------------------------------------------
# util.tcl : utilisation, aspect ratio and band heights
# -----------------------------------------------------------------------------

set level    $::env(LEVEL)
set database $::env(DATABASE)
set failures 0

proc verdict {name ok detail} {
  global failures level
  puts [format "util: %-4s %-9s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $name $detail]
  if {!$ok} {
    incr failures
  }
}

if {![file isfile $database]} {
  verdict database 0 "$database is missing"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]

# ------------------------------------------------------------ utilisation ----

# Cells and banks over the core, with one site of padding on each side of a
# cell with five or more signal pins and of every scan flop
if {$level eq "vpu_slice"} {
  set plain  0.0
  set padded 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    set area  [expr {double([$master getWidth]) * [$master getHeight]}]
    set plain [expr {$plain + $area}]
    if {![$master isBlock] && ($signals >= 5 || [string match SDFH* $name])} {
      set area [expr {$area + 2.0 * [$site getWidth] * [$master getHeight]}]
    }
    set padded [expr {$padded + $area}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set plain     [expr {100.0 * $plain / $core_area}]
  set padded    [expr {100.0 * $padded / $core_area}]
  verdict utilisation [expr {abs($padded - 52.0) <= 3.0}] \
    [format "%.1f%% padded, %.1f%% plain (target 52%% +/- 3 padded)" $padded $plain]
}

# ----------------------------------------------------------------- aspect ----

set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {$level eq "vpu_slice"} {
  set aspect [expr {$height / $width}]
  set target 1.6
  set shape  "height/width"
} else {
  set aspect [expr {$width / $height}]
  set target 1.9
  set shape  "width/height"
}
verdict aspect [expr {abs($aspect / $target - 1.0) <= 0.10}] \
  [format "die %.2f x %.2f um, %s %.2f (target %.1f +/- 10%%)" $width $height $shape $aspect $target]

# ------------------------------------------------------------------ bands ----

# North and south bands are what the slices leave of the block height
if {$level eq "vpu"} {
  set low  {}
  set high {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpu_slice"} continue
    lappend low  [[$inst getBBox] yMin]
    lappend high [[$inst getBBox] yMax]
  }
  if {[llength $low] != 4} {
    verdict bands 0 "[llength $low] vpu_slice instances, 4 expected"
  } else {
    set north [expr {([$die yMax] - [tcl::mathfunc::max {*}$high]) / double($dbu)}]
    set south [expr {([tcl::mathfunc::min {*}$low] - [$die yMin]) / double($dbu)}]
    verdict bands 1 [format "north %.1f um, south %.1f um (plan about 38 and 16)" $north $south]
  }
}

if {$failures} {
  puts "util: FAIL $level, $failures of the figures off target"
  exit 1
}
puts "util: PASS $level"
