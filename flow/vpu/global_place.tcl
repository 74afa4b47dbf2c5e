# -----------------------------------------------------------------------------
# global_place.tcl : vpu global placement by band and scan stitching
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
read_constraints $sdc_func

# ------------------------------------------------------- global placement ----

# The pins are fixed by the floorplan, and the band regions hold each unit
global_placement -timing_driven -density $place_density

# The regions only guide global placement. They are lifted here, so that
# the legaliser and the buffers of later repair may use every row.
set regions 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
puts "global place: $regions band regions lifted"

# ------------------------------------------------------------------- scan ----

# A slice drives each scan output straight from its last scan flop, whose
# delay grows steeply with load, and the run to the west edge is long. Each
# output east of the first slice gets a small buffer in the channel beside
# its pin, which then drives the long wire.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu    [$block getDbUnitsPerMicron]
foreach index {1 2 3} {
  set slice [$block findInst u_slice$index]
  for {set bit 0} {$bit < 4} {incr bit} {
    set iterm  [$slice findITerm "scan_out\[$bit\]"]
    set output [$iterm getNet]
    set box    [$iterm getBBox]
    set name   u_slice${index}_scan_out${bit}_buffer
    set input  [odb::dbNet_create $block $name]
    set inst   [odb::dbInst_create $block $buffer $name]
    $inst setLocation [expr {[$box xMin] - round(2.5 * $dbu)}] [$box yMin]
    $inst setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $input
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
  }
}
global_connect

source flow/scan_stitch.tcl

# The stitched netlist is written and read again in a fresh session, since
# the resizer in this session still holds the pins as they were.
write_db $build/3_1_global.odb
