# -----------------------------------------------------------------------------
# pdn.tcl : vpu power grid, M7 on free tracks, M8 and M9 straps
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------- M7 budget ----

# The block draws about 180 mW: four slices of 37 mW (four 3 mW banks and
# 25 mW of logic each), five 2 mW register files and about 20 mW of top
# logic, or 255 mA at 0.7 V. The top may drop 1.5%, 10.5 mV.
#
# A slice takes its 53 mA through 33 pairs of M6 pins. Every M7 wire of the
# same net that crosses a pin lands one V6 cut on it (8.2 ohm) and reaches
# the nearest M8 strap, at most 3.2 um away on M7 (12.5 ohm/um), through
# V7 cuts. With one VDD and VSS pair every 16 groups of four tracks
# (4.096 um), 26 pairs cross a slice, 858 paths per net of about 30 ohm,
# so the M7 level drops 1.9 mV (0.27%). That leaves 8.6 mV for the M8 and
# M9 mesh and the bumps, and costs 2 of every 48 free M7 tracks.
set m7_group       [expr {4 * $m7_pitch}]
set m7_power_pitch [expr {16 * $m7_group}]

# pdngen drops a stripe beside a reserved track, and only track 1 of each
# group has no such neighbour. VSS, which pdngen lays first, takes track 1
# of one group and VDD that of the next.
set core_lx     [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set m7_first    [expr {$m7_offset + $m7_pitch + ceil(($core_lx + 2.0 - $m7_offset) / $m7_group) * $m7_group}]
set m7_width    0.032

# --------------------------------------------------------------- top grid ----

# Rails in the bands and channels, M7 pairs on kept tracks, and the M8 and
# M9 mesh over the whole block. The M8 to M9 vias need 0.114 um of cut
# pitch, as pdngen's default array breaks the deck's spacing there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_group - $m7_width}] \
  -pitch $m7_power_pitch -offset [expr {$m7_first - $core_lx}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------- macros ----

# Each register file has a grid of its own, as its M7 wires must land on
# track 1 of the groups over it. Its VSS wires take these groups of every
# 16 (the top's own pair is group 0), and VDD the next group. M6 straps
# lie on its M4 rails, and a pair of M5 straps two tracks to each side of
# each M7 wire joins them. Straps one track apart would leave their V4 and
# V5 cuts closer than the deck allows.
set regfile_m7_groups {0 3 6 9 12}
set m5_pitch          0.048
set m6_width          0.032

set block [ord::get_db_block]
set regfiles {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend regfiles $inst
  }
}

foreach inst $regfiles {
  set master   [$inst getMaster]
  set origin_x [expr {[[$inst getBBox] xMin] / double($dbu)}]

  # Lowest two rails of each net
  foreach name {VDD VSS} {
    set rails($name) {}
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach rail [$mpin getGeometry] {
        lappend rails($name) [expr {([$rail yMin] + [$rail yMax]) / 2.0 / $dbu}]
      }
    }
    set rails($name) [lsort -real $rails($name)]
  }
  set rail_pitch [expr {[lindex $rails(VSS) 1] - [lindex $rails(VSS) 0]}]
  set vss_y      [lindex $rails(VSS) 0]
  set vdd_y      [expr {$vss_y + fmod([lindex $rails(VDD) 0] - $vss_y + $rail_pitch, $rail_pitch)}]

  # pdngen matches instance names as regular expressions
  regsub -all {\W} [$inst getName] {\\&} pattern
  set grid regfile_[string map {\\ "" . _ [ _ ] ""} [$inst getName]]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^$pattern\$"] \
    -halo {1.0 1.0 1.0 1.0}
  foreach group $regfile_m7_groups {
    set x7 [expr {$m7_first + $group * $m7_group}]
    set offset [expr {fmod(fmod($x7 - $origin_x, $m7_power_pitch) + $m7_power_pitch, $m7_power_pitch)}]
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing [expr {$m7_group - $m7_width}] \
      -pitch $m7_power_pitch -offset $offset
    foreach side {-1 1} {
      add_pdn_stripe -grid $grid -layer M5 -width 0.024 -spacing [expr {$m7_group - 0.024}] \
        -pitch $m7_power_pitch -offset [expr {$offset + $side * 2 * $m5_pitch}] -snap_to_grid
    }
  }
  add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing [expr {$vdd_y - $vss_y - $m6_width}] \
    -pitch $rail_pitch -offset $vss_y -snap_to_grid
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# ------------------------------------------------------------ rail stacks ----

# pdngen joins each row rail to every M7 wire of its net that crosses it,
# through a stack of vias from M2 to M7. The stack's landings on M4 and M6
# (46 nm on tracks of 48 and 64 nm pitch) cut the horizontal tracks beside
# every rail, every 4.1 um along the bands: the top's first full route
# (R50) read 5,777 M4 and 2,107 M6 spacing markers against them, most in the
# south band, where the store words run along the band to its middle.
# Here only every rail_stack_step-th rail of a net keeps its stack, and the
# first and last rail of each run of rails under an M7 wire keep theirs.
# At the other rails the V2 cut stays, and an M3 strap under the M7 wire
# joins those cuts to the kept stacks. The strap is vertical, as M3 is, and
# takes one M3 track of 114 under each M7 supply wire. Each kept stack then
# carries the cells of 6 rails over 4.1 um, about 21 uA at the top's mean
# of about 1.6 uA a square um of band (27 mW of cells over 24,600 square
# um); the drop that this adds is read by sign-off's ir check. On the
# slice's global-route views (R58, 6 threads) pass 0 of the detailed route
# ended at 18,072 markers, M4 spacing 812 and M6 spacing 444, against
# 31,320, 5,937 and 2,288 with a stack at every rail (R50, 8 threads).
set rail_stack_step 6
set rail_pitch      0.54
set rail_gap        [expr {round(1.5 * $rail_pitch * $dbu)}]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m3    [$tech findLayer M3]

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  array unset at
  array unset v2
  array unset patch
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        # Small patches that pdngen lays on a stack's middle layers
        if {[[$box getTechLayer] getName] in {M3 M4 M5 M6} &&
            [$box getDX] < 200 && [$box getDY] < 200} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend patch($x,$y) $box
        }
        continue
      }
      set bottom [[[via_of $box] getBottomLayer] getName]
      if {$bottom ni {M2 M3 M4 M5 M6}} continue
      lassign [$box getViaXY] x y
      lappend at($x,$y) $box
      if {$bottom eq "M2"} {
        lappend v2($x) [list $y $box]
      }
    }
  }
  set removed 0
  set patches 0
  set straps  0
  foreach x [array names v2] {
    # Runs of rails under this M7 wire, split where a rail is missing
    set runs {}
    set run  {}
    set last {}
    foreach entry [lsort -integer -index 0 $v2($x)] {
      set y [lindex $entry 0]
      if {$last ne {} && $y - $last > $rail_gap} {
        lappend runs $run
        set run {}
      }
      lappend run $entry
      set last $y
    }
    lappend runs $run
    foreach run $runs {
      set count [llength $run]
      if {$count < 3} continue
      set index 0
      foreach entry $run {
        lassign $entry y box
        set row [expr {round($y / ($rail_pitch * $dbu))}]
        set keep [expr {$index == 0 || $index == $count - 1 || $row % $rail_stack_step == 0}]
        if {!$keep} {
          foreach other $at($x,$y) {
            if {[[[via_of $other] getBottomLayer] getName] ne "M2"} {
              odb::dbSBox_destroy $other
              incr removed
            }
          }
          if {[info exists patch($x,$y)]} {
            foreach other $patch($x,$y) {
              odb::dbSBox_destroy $other
              incr patches
            }
          }
        }
        incr index
      }
      # The strap has the width of the V2 cut's M3 landing
      set first [lindex $run 0 1]
      foreach shape [[via_of $first] getBoxes] {
        if {[$shape getTechLayer] eq $m3} {
          set x1 [expr {$x + [$shape xMin]}]
          set x2 [expr {$x + [$shape xMax]}]
          set y1 [expr {[lindex $run 0 0] + [$shape yMin]}]
          set y2 [expr {[lindex $run end 0] + [$shape yMax]}]
        }
      }
      odb::dbSBox_create $swire $m3 $x1 $y1 $x2 $y2 STRIPE
      incr straps
    }
  }
  puts "pdn: $name keeps every ${rail_stack_step}th rail stack, removes $removed vias above V2 and $patches patches, adds $straps M3 straps"
}

# ---------------------------------------------------- register file cuts ----

# pdngen inserts no V5 between minimum-width M5 and M6 straps (PDN-0110),
# so the kit's VIA56 is dropped at each crossing of the same net over a
# register file. The cut fits the crossing exactly. pdngen's single VIA45
# on each M4 rail becomes two, 58 nm apart, the closest that V4 spacing
# allows. Both stay inside the 96 nm rail.
set m5        [$tech findLayer M5]
set m6        [$tech findLayer M6]
set via       [$tech findVia VIA56]
set via45     [$tech findVia VIA45]
set v4_offset [expr {round(0.029 * $dbu)}]

foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set landed  0
  set doubled 0
  foreach inst $regfiles {
    set area [$inst getBBox]
    set verticals   {}
    set horizontals {}
    set v4_cuts     {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMin] >= [$area xMax] || [$box xMax] <= [$area xMin] ||
            [$box yMin] >= [$area yMax] || [$box yMax] <= [$area yMin]} continue
        if {[$box isVia]} {
          if {[$box getTechVia] eq $via45} {
            lappend v4_cuts $box
          }
          continue
        }
        if {[$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
          lappend verticals [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        } elseif {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
          lappend horizontals [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
        }
      }
    }
    foreach cut $v4_cuts {
      lassign [$cut getViaXY] x y
      odb::dbSBox_destroy $cut
      foreach side {-1 1} {
        odb::dbSBox_create $swire $via45 $x [expr {$y + $side * $v4_offset}] STRIPE
      }
      incr doubled
    }
    foreach vertical $verticals {
      lassign $vertical x low high
      foreach horizontal $horizontals {
        lassign $horizontal y left right
        if {$left < $x && $x < $right && $low < $y && $y < $high} {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr landed
        }
      }
    }
  }
  puts "pdn: $name lands $landed V5 cuts and doubles $doubled V4 cuts over the register files"
}

# ------------------------------------------------------------ slice pins ----

# pdngen finds no V6 that it accepts between a minimum-width M7 wire and a
# slice's M6 pin, so the kit's VIA67 is dropped at each crossing of the
# same net instead. The cut fits the crossing exactly.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set via   [$tech findVia VIA67]

foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set wires {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend wires [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set landed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vpu_slice"} continue
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[$pin getTechLayer] ne $m6} continue
        set x1 [expr {$origin_x + [$pin xMin]}]
        set x2 [expr {$origin_x + [$pin xMax]}]
        set y  [expr {$origin_y + ([$pin yMin] + [$pin yMax]) / 2}]
        foreach wire $wires {
          lassign $wire x low high
          if {$x1 < $x && $x < $x2 && $low < $y && $y < $high} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr landed
          }
        }
      }
    }
  }
  puts "pdn: $name lands $landed V6 cuts on the slice pins"
}

# ------------------------------------------------------------ track check ----

# No supply shape may overlap a reserved M7 track. A via is judged by its
# whole outline, which is wider than its M7 part.
set half  [expr {[$m7 getWidth] / 2}]
set step  [expr {round($m7_group * $dbu)}]
set first [expr {round(($m7_offset + $m7_reserved * $m7_pitch) * $dbu)}]

set spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set on_m7 [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
      } else {
        set on_m7 [expr {[$box getTechLayer] eq $m7}]
      }
      if {$on_m7} {
        lappend spans [list $name [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach span $spans {
  lassign $span name low high
  set centre [expr {$first + (($low - $first) / $step - 1) * $step}]
  for {} {$centre - $half < $high} {incr centre $step} {
    if {$low < $centre + $half && $high > $centre - $half} {
      error "pdn: $name M7 shape at x [expr {$low / double($dbu)}] overlaps a reserved track"
    }
  }
}
puts "pdn: [llength $spans] M7 supply shapes, none on a reserved track"

# ----------------------------------------------------------- feed points ----

# Bumps on a 50 um grid for each rail, VSS offset by half a pitch. Each
# bump stands for a 16 um pad, so it feeds every M9 strap of its net that
# passes under the pad, at the bump's y.
set m9    [[[ord::get_db] getTech] findLayer M9]
set die   [$block getDieArea]
set out   [open $build/power_sources.txt w]
puts $out "# Feed points standing for bumps: net layer x y (um)"
foreach name {VDD VSS} start {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -unique -real $straps]
  for {set y $start} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + 50.0}]} {
    for {set x $start} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + 50.0}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= 8.0} {
          puts $out [format "%s M9 %.3f %.3f" $name $strap $y]
        }
      }
    }
  }
}
close $out
