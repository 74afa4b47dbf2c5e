# -----------------------------------------------------------------------------
# bands.tcl : cell utilisation of the vpu bands and channels
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Band limits from the slice row
set low  1e18
set high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpu_slice"} continue
  set box  [$inst getBBox]
  set low  [expr {min($low, [$box yMin])}]
  set high [expr {max($high, [$box yMax])}]
}

# Row area and standard cell area per part, taps included. Rows are cut
# around the macros, so the macros count in neither. The channels have no
# rows and show zero.
foreach part {north south channels} {
  set rows($part)  0.0
  set cells($part) 0.0
  set count($part) 0
}
proc part_of {y} {
  upvar low low high high
  if {$y >= $high} { return north }
  if {$y < $low}   { return south }
  return channels
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set part [part_of [$box yMin]]
  set rows($part) [expr {$rows($part) + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  lassign [$inst getLocation] x y
  set part [part_of $y]
  set cells($part) [expr {$cells($part) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count($part)
}

set out [open $::env(REPORT) w]
puts $out [format "%-9s %7s %10s %10s %6s" part cells "cell um2" "row um2" util]
foreach part {north south channels} {
  puts $out [format "%-9s %7d %10.1f %10.1f %5.1f%%" $part $count($part) $cells($part) $rows($part) \
    [expr {$rows($part) > 0 ? 100.0 * $cells($part) / $rows($part) : 0.0}]]
}
close $out
