# -----------------------------------------------------------------------------
# floorplan.tcl : vpu_slice outline, banks, pins, taps, scan and grid
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set dbu         [$block getDbUnitsPerMicron]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

# -------------------------------------------------------------- cell area ----

# Padded cell area after the scan swap
set cell_area  0.0
set macro_area 0.0
set banks      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set name SDFHx${drive}_ASAP7_75t_$vt
    set master [$db findMaster $name]
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  if {$name in $::kit_dense_masters} {
    set width [expr {$width + 2 * $site_width}]
  }
  set cell_area [expr {$cell_area + $width * [$master getHeight] / $dbu}]
}

set core_area   [expr {($cell_area + $macro_area) / $floorplan_utilisation}]
set core_width  [expr {sqrt($core_area / $floorplan_aspect)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $floorplan_aspect / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $floorplan_margin}]
set die_height  [expr {$core_height + 2 * $floorplan_margin}]

puts [format "floorplan: cells %.1f um2 padded, banks %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# ---------------------------------------------------------------- outline ----

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan_margin $floorplan_margin \
                   [expr {$die_width - $floorplan_margin}] [expr {$die_height - $floorplan_margin}]] \
  -site asap7sc7p5t
source $kit/make_tracks.tcl
set_layers

# ------------------------------------------------------------------ banks ----

# Half the banks stand on the west edge and half on the east edge, stacked
# from the sequencer band down. Bank pins are all on the macro's left edge,
# so the west column is mirrored to face the centre.
set core      [$block getCoreArea]
set core_lx   [expr {[$core xMin] / double($dbu)}]
set core_ux   [expr {[$core xMax] / double($dbu)}]
set core_uy   [expr {[$core yMax] / double($dbu)}]
set per_side  [expr {[llength $banks] / 2}]
set top       [expr {$core_uy - $bank_north_band * $core_height}]

set index 0
foreach name [lsort -dictionary [lmap inst $banks {$inst getName}]] {
  set master [[$block findInst $name] getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set slot   [expr {$index % $per_side}]
  set column [expr {$slot / 2}]

  # Whole multiples of the M4 pitch keep the bank pins on M4 tracks. Pins
  # stand 0.048 um from the macro's edges, too close to an abutting bank's
  # obstruction for M4 spacing, so stacked banks are kept apart.
  set y [expr {$top - ($slot % 2 + 1) * $height - ($slot % 2) * $bank_gap}]
  set y [expr {floor($y / 0.048) * 0.048}]

  if {$index < $per_side} {
    set x [expr {$core_lx + $column * $width}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
  } else {
    set x [expr {$core_ux - ($column + 1) * $width}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
  incr index
}

# ------------------------------------------------------------------ halos ----

# Rows are cut around each bank, and every row segment starts and ends on a
# tap, so the short rows beside the banks are tapped too.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# -------------------------------------------------------- reserved tracks ----

# Every fourth M6 track is the cluster mesh's. A routing obstruction of one
# track width covers each, and the list of centres goes to the rule report.
set m6    [[$db getTech] findLayer M6]
set die   [$block getDieArea]
set half  [expr {round($::kit_m6_width * $dbu) / 2}]
set out   [open $build/reserved_m6.txt w]
puts $out "# Reserved M6 track centres, y in um, each spanning the die width"
for {set y $::kit_m6_reserved_first} {$y * $dbu < [$die yMax]} {set y [expr {$y + $::kit_m6_reserved_step}]} {
  set centre [expr {round($y * $dbu)}]
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]
  puts $out [format %.3f $y]
}
close $out

# ------------------------------------------------------------------- pins ----

source flow/$design/pins.tcl

# ------------------------------------------------------------------- scan ----

source flow/scan_swap.tcl

# ------------------------------------------------------------------- grid ----

source flow/$design/pdn.tcl

write_db $build/2_floorplan.odb
