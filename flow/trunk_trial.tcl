# -----------------------------------------------------------------------------
# trunk_trial.tcl : the detailed route of route.tcl with the trunk's guides
#                   rewritten first (a trial, not a stage of the Makefile)
# -----------------------------------------------------------------------------
#
# Runs flow/route.tcl unchanged, except that each call of detailed_route is
# preceded by rewrite_trunk_guides (flow/trunk_guides.tcl) with the trunk's
# horizontal and vertical layers from TRUNK_LAYERS: "M6 M5" for the slice,
# "M6 M7" for the top. route.tcl writes into build/DESIGN, so the trial runs
# in a second checkout whose build/ holds a copy of the global route
# (5_groute.odb, its log and, at the top, 5_groute_corner_*.rpt), with the
# same environment as the Makefile's route stage, for example:
#
#   DESIGN=vpu_slice DATABASE=build/vpu_slice/5_groute.odb CORNERS="ss ff" \
#     TRUNK_LAYERS="M6 M5" openroad -exit -no_init -threads 6 flow/trunk_trial.tcl

if {![info exists ::env(TRUNK_LAYERS)] || [llength $::env(TRUNK_LAYERS)] != 2} {
  error "TRUNK_LAYERS must name the trunk's horizontal and vertical layer"
}
source flow/trunk_guides.tcl
rename detailed_route trunk_trial_detailed_route
proc detailed_route {args} {
  rewrite_trunk_guides {*}$::env(TRUNK_LAYERS)
  trunk_trial_detailed_route {*}$args
}
source flow/route.tcl
