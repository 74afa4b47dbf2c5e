# -----------------------------------------------------------------------------
# slice_views.tcl : vpu_slice abstract and timing view for the top
# -----------------------------------------------------------------------------

set corner   $::env(CORNER)
set database $::env(SLICE_DATABASE)
set views    build/vpu/slice_views
set kit      build/kit

file mkdir $views

# ---------------------------------------------------------------- liberty ----

# One corner a session, so each view carries its own corner's clock to
# output rather than the slowest one loaded
set suffix [dict get {ss SS tt TT ff FF} $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $kit/lib/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty $kit/lib/$macro.lib
}

read_db $database
source $kit/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts [format "slice_views: %s, die %.3f x %.3f um" $database \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# ------------------------------------------------------------------ clock ----

# Only the clock and its tree. A driving cell on the clock port would be
# counted into every arc of the view, and derates and uncertainty are the
# top's to apply.
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------ views ----

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/vpu_slice.lef
  source flow/vpu/slice_obstruction.tcl
}
write_timing_model -library_name vpu_slice_$corner $views/vpu_slice_$corner.lib
