# -----------------------------------------------------------------------------
# clock_skew.tcl : clk arrival spread over every register of vpu
# -----------------------------------------------------------------------------

set check clock_skew
source scripts/flat_load.tcl

set limit $::env(LIMIT)

# --------------------------------------------------------------- arrivals ----

# Each register clock pin is measured at its own active edge, taken from the
# arrival there. report_clock_skew is not used, since it looks only at
# register pairs joined by a timed path.
set clock     [get_clocks clk]
set fall_time [sta::time_sta_ui [$clock time fall]]
set pins      {}

proc measure {pin edge offset} {
  foreach side {max min} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $arrival]} {
      fail "no clk arrival at [get_full_name $pin]"
    }
    dict set ::pins [get_full_name $pin] $side [expr {$arrival - $offset}]
  }
}

# Registers on either edge of clk
foreach {edge offset} [list rise 0.0 fall $fall_time] {
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    measure $pin $edge $offset
  }
}

# all_registers returns the read clock alone of a register file, so the
# clock pins of every bank and register file are added by name
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      measure $pin rise 0.0
    }
  }
}

# Every register must be clocked by clk or apb_clk, so that none is missed
set clocked 0
foreach name {clk apb_clk} {
  foreach edge {rise fall} {
    incr clocked [llength [all_registers -${edge}_clock [get_clocks $name] -clock_pins]]
  }
}
set registers [llength [all_registers -clock_pins]]
if {$clocked != $registers} {
  fail "[expr {$registers - $clocked}] of $registers register clock pins without clk or apb_clk"
}

# Top flops, each slice's flops, and the bank and register file pins
proc group_of {name} {
  set cell [get_cells -of_objects [get_pins $name]]
  if {[string match fake* [get_property $cell ref_name]]} {
    return macros
  }
  if {[regexp {^(u_slice\d)/} $name -> slice]} {
    return $slice
  }
  return top
}

# Pins by group
set groups {}
dict for {name latencies} $pins {
  dict lappend groups [group_of $name] $name
}
foreach group {top u_slice0 u_slice1 u_slice2 u_slice3 macros} {
  if {![dict exists $groups $group]} {
    fail "no clk register pin in $group"
  }
}

# Spread of a set of pins on one side: {spread earliest latest}
proc spread {names side} {
  set earliest [lindex $names 0]
  set latest   $earliest
  foreach name $names {
    set latency [dict get $::pins $name $side]
    if {$latency < [dict get $::pins $earliest $side]} {
      set earliest $name
    }
    if {$latency > [dict get $::pins $latest $side]} {
      set latest $name
    }
  }
  set width [expr {[dict get $::pins $latest $side] - [dict get $::pins $earliest $side]}]
  return [list $width $earliest $latest]
}

# ----------------------------------------------------------------- report ----

# Spread by group
set report [open $build/$corner.txt w]
puts $report "Clock clk, $corner corner, func mode, propagated, latencies in ps"
puts $report ""
puts $report [format "%-10s %6s %9s %9s %9s %9s %9s %9s" \
  group pins "late min" "late max" "spread" "early min" "early max" "spread"]

set all [dict keys $pins]
foreach group {all top u_slice0 u_slice1 u_slice2 u_slice3 macros} {
  set names [expr {$group eq "all" ? $all : [dict get $groups $group]}]
  set line [format "%-10s %6d" $group [llength $names]]
  foreach side {max min} {
    lassign [spread $names $side] width earliest latest
    append line [format " %9.1f %9.1f %9.1f" \
      [dict get $pins $earliest $side] [dict get $pins $latest $side] $width]
  }
  puts $report $line
}

# Earliest and latest pins
puts $report ""
foreach side {max min} {
  lassign [spread $all $side] width earliest latest
  set label [expr {$side eq "max" ? "late" : "early"}]
  dict set widths $label $width
  puts $report [format "%-6s earliest %8.1f  %s" $label [dict get $pins $earliest $side] $earliest]
  puts $report [format "%-6s latest   %8.1f  %s" $label [dict get $pins $latest $side] $latest]
}

# Macro clock pins
puts $report ""
puts $report [format "%-56s %9s %9s" "macro clock pin" late early]
foreach name [lsort -dictionary [dict get $groups macros]] {
  puts $report [format "%-56s %9.1f %9.1f" $name [dict get $pins $name max] [dict get $pins $name min]]
}
close $report

# ---------------------------------------------------------------- verdict ----

# The late and the early arrivals each carry their OCV derate, and either
# spread fails above the limit
set summary [format "spread %.1f ps late, %.1f ps early, limit %.0f ps" \
  [dict get $widths late] [dict get $widths early] $limit]
if {!$with_spef} {
  append summary ", no SPEF"
}
if {[dict get $widths late] > $limit || [dict get $widths early] > $limit} {
  puts "clock_skew: FAIL $session, $summary"
  exit 1
}
puts "clock_skew: PASS $session, $summary"
