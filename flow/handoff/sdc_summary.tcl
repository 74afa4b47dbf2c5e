# -----------------------------------------------------------------------------
# sdc_summary.tcl : clocks, constraint counts, setup checks and slack
# -----------------------------------------------------------------------------

# Commands of an SDC file by name, continuation lines joined
proc sdc_commands {file} {
  set stream [open $file r]
  set text [read $stream]
  close $stream
  regsub -all {\\\n} $text " " text
  set counts {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    dict incr counts [lindex [split $line] 0]
  }
  return $counts
}

# What a session holds of the constraints, one fact a line. The counts come
# from an SDC that the session itself wrote.
proc sdc_summary {written} {
  set clocks {}
  foreach clock [all_clocks] {
    set sources {}
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
    lappend clocks [format "clock      %-10s period %.4f propagated %s sources %s" [get_name $clock] \
      [get_property $clock period] [get_property $clock is_propagated] [lsort $sources]]
  }
  set lines [lsort $clocks]

  set counts [sdc_commands $written]
  foreach command [lsort [dict keys $counts]] {
    lappend lines [format "command    %-26s %8d" $command [dict get $counts $command]]
  }

  sta::redirect_string_begin
  check_setup
  set setup [string trim [sta::redirect_string_end]]
  if {$setup eq ""} {
    lappend lines "check      clean"
  }
  foreach line [split $setup "\n"] {
    if {[string trim $line] ne ""} {
      lappend lines "check      [string trim $line]"
    }
  }

  foreach {check side} {setup max hold min} {
    lappend lines [format "slack      %-6s worst %10.2f ps violating %d" $check \
      [sta::worst_slack -$side] [sta::endpoint_violation_count $side]]
  }
  return $lines
}
