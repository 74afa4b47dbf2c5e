# -----------------------------------------------------------------------------
# views.tcl : abstract, timing view and parasitics of one corner
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/routed_timing.tcl

# One corner a session. With several loaded, every view would carry the
# slow corner's clock to output.
if {[llength $corners] != 1} {
  error "views: name one corner in CORNERS"
}
set corner [lindex $corners 0]
set views  $build/views
file mkdir $views

set ::clock_tree_built 1
read_constraints $sdc_views

# ------------------------------------------------------------ timing view ----

extract_routed $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ------------------------------------------------------ abstract, netlist ----

# Written once, with the slow view. The top's obstruction cut is applied, so
# the M6 supply pins stay open to its vias as in the top's own abstract.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  source flow/vpu/slice_obstruction.tcl
  write_verilog $views/$design.v
}
