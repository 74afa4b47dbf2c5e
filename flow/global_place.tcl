# -----------------------------------------------------------------------------
# global_place.tcl : global placement, pin order and scan stitching
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

read_constraints $sdc_func

# ------------------------------------------------------- global placement ----

global_placement -skip_io -density $place_density
source flow/$design/pins.tcl
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------- scan ----

source flow/scan_stitch.tcl

# The stitched netlist is written and read again in a fresh session, since
# the resizer in this session still holds the pins as they were.
write_db $build/3_1_global.odb
