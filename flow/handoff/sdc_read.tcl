# -----------------------------------------------------------------------------
# sdc_read.tcl : hand-off SDC read back into a fresh timer
# -----------------------------------------------------------------------------

set design    $::env(DESIGN)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set kit       $::env(KIT)
set netlist   $::env(NETLIST)
set spef      $::env(SPEF)
set sdc       $::env(SDC)
set expected  $::env(SUMMARY)
set roundtrip $::env(ROUNDTRIP)
set report    $::env(REPORT)
set session   "$design $mode"

source flow/handoff/sdc_summary.tcl

proc fail {message} {
  puts "sdc_readback: FAIL $::session, $message"
  exit 1
}

# A warning while reading means a constraint or an object was dropped
proc clean_step {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $script 0]: $message"
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $log]
  if {[llength $warnings]} {
    fail "[lindex $script 0]: [llength $warnings] warning(s), first: [lindex $warnings 0]"
  }
}

foreach file [concat $netlist $spef $sdc $expected $::env(BLOCK_LIBERTY)] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# ----------------------------------------------------------------- design ----

# Kit Liberty of the corner, the macros' typical views and the hardened
# blocks' hand-off views
suppress_msg 1212
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    clean_step [list read_liberty [glob $kit/lib/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib]]
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  clean_step [list read_liberty $kit/lib/$macro.lib]
}
foreach liberty $::env(BLOCK_LIBERTY) {
  clean_step [list read_liberty $liberty]
}

clean_step [list read_verilog $netlist]
clean_step [list link_design $design]
clean_step [list read_spef $spef]

# ------------------------------------------------------------ constraints ----

# The sign-off helper is not loaded here, so any use of it would stop the read
if {[llength [info commands at_mean_arrival]]} {
  fail "the sign-off SDC helper is loaded"
}
clean_step [list read_sdc $sdc]
write_sdc -no_timestamp $roundtrip

# ------------------------------------------------------------- comparison ----

proc read_file {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  return $text
}

# Each line of the writing session's summary is found again, or lost; a
# line that only the reading session has is new
set written   [split [string trim [read_file $expected]] "\n"]
set read_back [sdc_summary $roundtrip]
set rows {}
set differences 0
foreach line $written {
  set state [expr {$line in $read_back ? "agree" : "lost"}]
  lappend rows [format "%-6s %s" $state $line]
}
foreach line $read_back {
  if {$line ni $written} {
    lappend rows [format "%-6s %s" new $line]
  }
}
foreach row $rows {
  if {![string match agree* $row]} {
    incr differences
  }
}
set identical [expr {[read_file $sdc] eq [read_file $roundtrip]}]

if {$differences || !$identical} {
  set verdict "sdc_readback: FAIL $session, $differences summary lines differ, SDC written again [expr {$identical ? "identical" : "different"}]"
} else {
  set verdict "sdc_readback: PASS $session, [llength $written] summary lines agree, SDC written again identical"
}

# ----------------------------------------------------------------- report ----

set out [open $report w]
puts $out "Constraints of $design, $mode mode, [string toupper $corner] corner"
puts $out "Written:   [file tail $sdc] by OpenROAD from the final database, its SPEF and $::env(SOURCE_SDC)"
puts $out "Read back: OpenSTA with [file tail $netlist], [file tail $spef], the kit's Liberty and the"
puts $out "           hand-off views of hardened blocks, the sign-off helper not loaded"
puts $out ""
puts $out [join $rows "\n"]
puts $out ""
puts $out $verdict
close $out

puts $verdict
if {$differences || !$identical} {
  exit 1
}
