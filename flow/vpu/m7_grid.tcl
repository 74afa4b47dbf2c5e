# -----------------------------------------------------------------------------
# m7_grid.tcl : M7 track grid for the global router
# -----------------------------------------------------------------------------

# The kept M7 tracks are three interleaved grids of four pitches each, and
# the router's capacity model counts one of them alone. Over the slices M7
# is the only layer, so nets across them overflowed on a third of the real
# tracks. For the global route M7 gets one grid at the full pitch, and the
# obstructions on the reserved tracks take every fourth track out as before.
# The three grids are put back ahead of the write.
proc m7_single_grid {} {
  global m7_kept_x m7_kept_y
  set block [ord::get_db_block]
  set m7    [[[ord::get_db] getTech] findLayer M7]
  set grid  [$block findTrackGrid $m7]
  set m7_kept_x {}
  set m7_kept_y {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend m7_kept_x [$grid getGridPatternX $i]
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend m7_kept_y [$grid getGridPatternY $i]
  }
  lassign [lindex $m7_kept_x 0] origin_x
  lassign [lindex $m7_kept_y 0] origin_y pattern_y step_y
  set die  [$block getDieArea]
  set step [$m7 getPitch]
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $m7]
  $grid addGridPatternX $origin_x [expr {([$die xMax] - $origin_x) / $step + 1}] $step
  $grid addGridPatternY $origin_y $pattern_y $step_y
}

proc m7_kept_grids {} {
  global m7_kept_x m7_kept_y
  set block [ord::get_db_block]
  set m7    [[[ord::get_db] getTech] findLayer M7]
  odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
  set grid [odb::dbTrackGrid_create $block $m7]
  foreach pattern $m7_kept_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $m7_kept_y {
    $grid addGridPatternY {*}$pattern
  }
}
