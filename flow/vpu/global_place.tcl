# -----------------------------------------------------------------------------
# global_place.tcl : vpu global placement by band and scan stitching
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_constraints $sdc_func

# ------------------------------------------------------- global placement ----

# The floorplan's band regions are lifted ahead of global placement. The
# placer runs each region on its own (GPL-0032), and with them the load
# staging's control registers, whose region lies either side of the middle,
# were placed in the middle among the dispatch region's cells: one 10 um bin
# right above slice 1 held cells of 97% of its area (R41, as in R15), and
# the detailed router's first pass left 8,000 of its 35,000 markers there
# (R26). Placed without regions, the densest bin held 54% and the wire
# length fell by 9% (trial R41). The pins and macros hold each unit near
# its part of the band.
set regions 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
puts "global place: $regions band regions lifted"

# ------------------------------------------------------- global placement ----

# The resizer's buffering during placement is not kept: it had hung the
# shared reset gate of the ready registers (rst_n and the reset copy) on a
# south branch of rst_n's buffer tree, so that the path from rst_n to the
# ready registers ran down to the south band and back, 35 ps short at SS
# on global routes (R44). repair_design buffers the placed netlist instead.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Cells left between the bands, over a slice or in a channel, where there
# are no rows, go to the band in which most of their pins' partners lie,
# at the band's edge: the legaliser would take the nearest row, and that
# put the reset gate in the south band with most of its loads in the north
# (trial R45).
set slice_box  [[$block findInst u_slice0] getBBox]
set band_low   [$slice_box yMin]
set band_high  [$slice_box yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} continue
  set box    [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$centre <= $band_low || $centre >= $band_high} continue
  set north 0
  set south 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set partners [concat [$net getITerms] [$net getBTerms]]
    if {[llength $partners] > 25} continue
    foreach partner $partners {
      if {$partner eq $iterm} continue
      set y [expr {([[$partner getBBox] yMin] + [[$partner getBBox] yMax]) / 2}]
      if {$y >= $band_high} {
        incr north
      } elseif {$y <= $band_low} {
        incr south
      }
    }
  }
  lassign [$inst getLocation] x y
  if {$north > $south} {
    $inst setLocation $x [expr {$band_high + round($slice_halo * $dbu) + $row_height}]
  } else {
    $inst setLocation $x [expr {$band_low - round($slice_halo * $dbu) - 2 * $row_height}]
  }
  incr moved
}
puts "global place: $moved cells between the bands moved to a band"

# ------------------------------------------------------------------- scan ----

source flow/scan_stitch.tcl

# The stitched netlist is written and read again in a fresh session, since
# the resizer in this session still holds the pins as they were.
write_db $build/3_1_global.odb
