# -----------------------------------------------------------------------------
# rules_break.tcl : database copy with a reserved-track wire and an unpadded flop
# -----------------------------------------------------------------------------

read_db $::env(DATABASE)

set tech  [[ord::get_db] getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------- wire on a reserved ----

set stream [open $::env(RESERVED) r]
regexp {Reserved (M\d+) track centres, ([xy]) in um} [gets $stream] -> layer_name axis
set centres {}
while {[gets $stream line] >= 0} {
  lappend centres [expr {round($line * $dbu)}]
}
close $stream

set layer [$tech findLayer $layer_name]
set half  [expr {[$layer getWidth] / 2}]
set span  [expr {2 * $dbu}]
set net   [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
foreach centre $centres {
  if {$axis eq "y" && $centre > [$core yMin]} {
    odb::dbSBox_create $swire $layer [$core xMin] [expr {$centre - $half}] [expr {[$core xMin] + $span}] [expr {$centre + $half}] STRIPE
    break
  }
  if {$axis eq "x" && $centre > [$core xMin]} {
    odb::dbSBox_create $swire $layer [expr {$centre - $half}] [$core yMin] [expr {$centre + $half}] [expr {[$core yMin] + $span}] STRIPE
    break
  }
}
puts "rules break: VSS wire on the reserved $layer_name track at [expr {$centre / double($dbu)}] um"

# ------------------------------------------------- flop against neighbour ----

# The first scan flop is moved east until it abuts the next cell in its row
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set box  [$inst getBBox]
set next ""
foreach other [$block getInsts] {
  set master [$other getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set other_box [$other getBBox]
  if {[$other_box yMin] != [$box yMin] || [$other_box xMin] < [$box xMax]} continue
  if {$next eq "" || [$other_box xMin] < [[$next getBBox] xMin]} {
    set next $other
  }
}
set x [expr {[[$next getBBox] xMin] - [$box getDX]}]
$inst setLocation $x [$box yMin]
puts "rules break: [$inst getName] moved against [$next getName]"

write_db $::env(BAD)
