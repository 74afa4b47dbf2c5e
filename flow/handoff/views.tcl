# -----------------------------------------------------------------------------
# views.tcl : hand-off timing view, parasitics and abstract of one corner
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/routed_timing.tcl

# One corner a session. With several loaded, every view would carry the
# slow corner's clock to output.
if {[llength $corners] != 1} {
  error "views: name one corner in CORNERS"
}
set corner [lindex $corners 0]
set output $::env(OUTPUT)
file mkdir $output

# Hardened blocks' views of the same corner
foreach liberty $::env(BLOCK_LIBERTY) {
  read_liberty -corner $corner $liberty
}

set ::clock_tree_built 1
read_constraints $::env(SDC)

# ------------------------------------------------------------ timing view ----

extract_routed $output/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib

# --------------------------------------------------------------- abstract ----

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
