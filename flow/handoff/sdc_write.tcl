# -----------------------------------------------------------------------------
# sdc_write.tcl : constraints of one mode resolved into plain SDC
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/handoff/sdc_summary.tcl

if {[llength $corners] != 1} {
  error "sdc_write: name one corner in CORNERS"
}
set corner  [lindex $corners 0]
set written $::env(OUTPUT)

# Hardened blocks' views of the same corner
foreach liberty $::env(BLOCK_LIBERTY) {
  read_liberty -corner $corner $liberty
}

# ------------------------------------------------------------ constraints ----

# The parasitics come first, as the port budgets count from the mean clock
# arrival that the helper measures on the extracted tree
read_spef -corner $corner $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

write_sdc -no_timestamp $written

# ---------------------------------------------------------------- summary ----

set out [open $::env(SUMMARY) w]
puts $out [join [sdc_summary $written] "\n"]
close $out
