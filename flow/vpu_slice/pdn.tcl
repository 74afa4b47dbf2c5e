# -----------------------------------------------------------------------------
# pdn.tcl : vpu_slice power grid with M6 pins on free tracks
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------- rails, straps ----

# M5 straps at half the kit's 5.4 um pitch: the static drop estimated on the
# placed slice fell from 1.2% to 0.5% of the supply, inside the slice's 1.5%
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Bank M4 rails to M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- M6 pins ----

# The pins are drawn here rather than by pdngen, which neither keeps to the
# track grid nor has a via rule from a 0.12 um M5 strap to a 0.032 um M6
# wire. One VDD and one VSS wire of minimum width sit on the first two kept
# tracks of every twentieth group of four, so no shape reaches a reserved
# track. Inside the slice the drop is set by the M5 straps and the rails;
# the pairs set how often the top's M7 can land.
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set m5      [$tech findLayer M5]
set m6      [$tech findLayer M6]
set via     [$tech findVia VIA56]
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set half    [expr {round($::kit_m6_width * $dbu) / 2}]
set step    [expr {round($::kit_m6_reserved_step * $dbu)}]
set track   [expr {$step / 4}]
set first   [expr {round($::kit_m6_reserved_first * $dbu) + $track}]
set pitch   [expr {20 * $step}]

foreach name {VDD VSS} {
  set net    [$block findNet $name]
  set bterm  [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin($name)  [odb::dbBPin_create $bterm]
  set swire($name) [lindex [$net getSWires] 0]

  set straps($name) {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}

set y [expr {$first + ((([$core yMin] + $half - $first) + $pitch - 1) / $pitch) * $pitch}]
set pairs 0
while {$y + $track + $half <= [$core yMax]} {
  foreach name {VDD VSS} centre [list $y [expr {$y + $track}]] {
    set y1 [expr {$centre - $half}]
    set y2 [expr {$centre + $half}]
    odb::dbSBox_create $swire($name) $m6 [$core xMin] $y1 [$core xMax] $y2 STRIPE
    odb::dbBox_create $bpin($name) $m6 [$core xMin] $y1 [$core xMax] $y2
    foreach strap $straps($name) {
      lassign $strap x low high
      if {$low <= $y1 && $y2 <= $high} {
        odb::dbSBox_create $swire($name) $via $x $centre STRIPE
      }
    }
  }
  incr pairs
  set y [expr {$y + $pitch}]
}
foreach name {VDD VSS} {
  $bpin($name) setPlacementStatus FIRM
}
puts "pdn: $pairs M6 pin pairs"
