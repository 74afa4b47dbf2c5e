# -----------------------------------------------------------------------------
# global_place.tcl : vpu global placement by band and scan stitching
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
read_constraints $sdc_func

# ------------------------------------------------------- scan outputs ----

# A slice drives each scan output straight from its last scan flop, whose
# delay grows steeply with load, and the run to the west edge is long. Each
# output east of the first slice gets a small buffer in the south band
# below its pin, and then a repeater every 70 um along the band. Repair
# alone left up to 226 um of this run to one buffer after hold repair, so
# the repeaters are set here, ahead of global placement, whose resizer
# otherwise buffers the bare run first: its two buffers at 229 and 129 um
# stayed on the run west of the last repeater and added 270 ps (R29). They
# are fixed while the placer runs. The repeaters and the runs
# between them are held from the resizer: its buffer removal took two of
# slice 3's four repeaters on scan_out[14], and the buffers that repair put
# back ran 341 um west, 103 um east and 88 um west again, which missed
# setup by 153 ps at global route (R28). Held, they are given the size that
# repair chose for them before (BUFx12f).
set buffer   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu      [$block getDbUnitsPerMicron]
set spacing  [expr {round(70.0 * $dbu)}]
set repeaters 0
set held_insts {}
set held_nets  {}
foreach index {1 2 3} {
  set slice  [$block findInst u_slice$index]
  set bottom [[$slice getBBox] yMin]
  for {set bit 0} {$bit < 4} {incr bit} {
    set iterm  [$slice findITerm "scan_out\[$bit\]"]
    set output [$iterm getNet]
    set box    [$iterm getBBox]
    set input  [odb::dbNet_create $block u_slice${index}_scan_out${bit}]
    set inst   [odb::dbInst_create $block $buffer u_slice${index}_scan_out${bit}_buffer]
    set x      [expr {[$box xMin] - round(3.0 * $dbu)}]
    set y      [expr {$bottom - round((3.0 + 0.54 * $bit) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $iterm disconnect
    $iterm connect $input
    [$inst findITerm A] connect $input
    lappend held_insts $inst
    lappend held_nets $input

    # Repeaters westward while more than half a spacing is left
    set stage 0
    while {$x - $spacing > $spacing / 2} {
      set x    [expr {$x - $spacing}]
      set net  [odb::dbNet_create $block u_slice${index}_scan_out${bit}_run$stage]
      [$inst findITerm Y] connect $net
      set inst [odb::dbInst_create $block $repeater u_slice${index}_scan_out${bit}_repeater$stage]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      [$inst findITerm A] connect $net
      lappend held_insts $inst
      lappend held_nets $net
      incr stage
      incr repeaters
    }
    [$inst findITerm Y] connect $output
  }
}
global_connect
# Held once every pin is connected, as a held cell's pins can't be
foreach object [concat $held_insts $held_nets] {
  $object setDoNotTouch 1
}
puts "global place: $repeaters scan output repeaters"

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

global_placement -timing_driven -density $place_density

# The repeaters may move again in legalisation
foreach inst $held_insts {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------- scan ----

source flow/scan_stitch.tcl

# The stitched netlist is written and read again in a fresh session, since
# the resizer in this session still holds the pins as they were.
write_db $build/3_1_global.odb
