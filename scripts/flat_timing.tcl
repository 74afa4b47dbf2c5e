# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of vpu through its slices
# -----------------------------------------------------------------------------

set check flat_timing
source scripts/flat_load.tcl

# ----------------------------------------------------------------- timing ----

# Worst slack, TNS and violators
set slacks {}
foreach {kind side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  dict set slacks $kind [list $worst $total $count]
}

# Unconstrained endpoints
set unconstrained 0
foreach warning [quiet_step {check_setup -unconstrained_endpoints}] {
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $warning -> unconstrained]} {
    fail "check_setup: $warning"
  }
}

# Unclocked registers and loops
foreach warning [quiet_step {check_setup -no_clock -loops -generated_clocks}] {
  fail "check_setup: $warning"
}

# ----------------------------------------------------------------- report ----

# Table rows
set row [open $build/${corner}_$mode.txt w]
foreach {kind values} $slacks {
  lassign $values worst total count
  puts $row [format "%-6s %-6s %-6s %10.1f %12.1f %10d %14d" \
    $corner $mode $kind $worst $total $count $unconstrained]
}
close $row

# Worst paths
set paths $build/${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
if {$unconstrained > 0} {
  check_setup -verbose -unconstrained_endpoints >> $paths
}

# Verdict
set failures {}
foreach {kind values} $slacks {
  lassign $values worst total count
  if {$worst < 0} {
    lappend failures [format "negative %s slack %.1f ps at %d endpoints" $kind $worst $count]
  }
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

set setup [lindex [dict get $slacks setup] 0]
set hold  [lindex [dict get $slacks hold] 0]
set summary [format "setup %.1f ps, hold %.1f ps" $setup $hold]
if {!$with_spef} {
  append summary ", no SPEF"
}
if {[llength $failures]} {
  puts "flat_timing: FAIL $session, [join $failures {, }]"
  exit 1
}
puts "flat_timing: PASS $session, $summary"
