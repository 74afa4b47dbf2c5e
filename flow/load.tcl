# -----------------------------------------------------------------------------
# load.tcl : kit views, corner and stage settings for OpenROAD
# -----------------------------------------------------------------------------

set design $::env(DESIGN)
set build  build/$design
set kit    build/kit

# ------------------------------------------------------------------ views ----

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $kit/lef/$macro.lef
}

# Slow corner alone, or each corner that CORNERS names (ss, tt, ff), all
# three Vt flavours. The macros have one typical view, read into every
# corner. The kit's output-pin timing groups are skipped by OpenSTA with one
# warning each, so that message is muted.
suppress_message STA 1212
set corners {}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
}
foreach corner [expr {[llength $corners] ? $corners : "ss"}] {
  set scope  [expr {[llength $corners] ? [list -corner $corner] : {}}]
  set suffix [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$scope [glob $kit/lib/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty {*}$scope $kit/lib/$macro.lib
  }
}

if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  read_verilog $build/1_synth.v
  link_design $design
}

# --------------------------------------------------------------- settings ----

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

source $kit/setRC.tcl
source $kit/padding.tcl
source $kit/reserved.tcl

# Clock nets stay on M5 and M6 from the root to the last buffer
proc set_layers {} {
  set_routing_layers -signal M2-M6
  set_routing_layers -clock  M5-M6
}
if {[info exists ::env(DATABASE)]} {
  set_layers
}

# ------------------------------------------------------------ constraints ----

# An SDC object that matches nothing, or a command that does not apply, only
# warns in OpenSTA. The flow stops on any such warning instead, since the
# constraint then silently times nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {uplevel #0 [list source $file]} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$file: $message"
  }
  set warnings [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $log]
  if {[llength $warnings]} {
    error "$file: [llength $warnings] constraint warning(s), first: [lindex $warnings 0]"
  }
}
