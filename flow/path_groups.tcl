# -----------------------------------------------------------------------------
# path_groups.tcl : worst setup paths grouped by RTL register
# -----------------------------------------------------------------------------

# Register name without bit index, cell suffix or pin, such as
# lane[1].fma_lane.c for lane[1].fma_lane.c[23]$_DFF_P_/D
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name "" name
  regsub {\$_.*$} $name "" name
  regsub {\\?\[\d+\\?\]$} $name "" name
  regsub -all {\\} $name "" name
  return $name
}

proc report_path_groups {file {paths 2000} {shown 10}} {
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1] {
    set path  [$path_end path]
    set start [register_group [[$path start_path] pin]]
    set end   [register_group [$path_end pin]]
    set key   [list $start $end]
    set slack [$path_end slack]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $slack 0]
    }
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
  }

  set rows {}
  dict for {key value} $groups {
    lappend rows [concat $value $key]
  }
  set out [open $file w]
  puts $out [format "%10s %6s  %-40s %s" "slack ps" paths startpoint endpoint]
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$shown - 1}]] {
    lassign $row worst count start end
    puts $out [format "%10.1f %6d  %-40s %s" [sta::time_sta_ui $worst] $count $start $end]
  }
  close $out
}
