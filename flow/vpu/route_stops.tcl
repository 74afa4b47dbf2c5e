# -----------------------------------------------------------------------------
# route_stops.tcl : incremental detailed route that records the router's stops
# -----------------------------------------------------------------------------
# On a routed top, an incremental detailed_route can stop on a pin of a net
# that it was not asked to reroute, finding no access point (DRT-1231). The
# router then takes the pin's access anew once that net's wires are removed
# as well. route_or_stop appends the router's message to a stop file and
# ends the session with status 3; flow/vpu/route_retry.sh runs the stage
# again, and the stage's script takes the nets of the pins named in the
# file (stop_nets) into its reroute.

source flow/trunk_guides.tcl

# Nets of the pins that the stop file names
proc stop_nets {file} {
  set block [ord::get_db_block]
  set found {}
  if {![file exists $file]} {
    return $found
  }
  set source [open $file r]
  set text [read $source]
  close $source
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    # The database keeps the netlist's escapes before brackets; the name
    # is tried as printed and without them
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "$file names pin $pin, whose instance the database lacks"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$file names pin $pin, which has no net in the database"
    }
    lappend found [[$iterm getNet] getName]
  }
  return [lsort -unique $found]
}

# detailed_route; on a stop, the router's error lines go to the stop file
# and the session ends with status 3. The router names the pin in its log
# line, not in the Tcl error, so the log is captured.
proc route_or_stop {report iterations stop_file} {
  global trunk_layers
  rewrite_trunk_guides {*}$trunk_layers
  utl::teeStringBegin
  if {[catch {
    detailed_route \
      -droute_end_iter $iterations \
      -output_drc      $report \
      -verbose 1
  } message]} {
    set route_log [utl::teeStringEnd]
    puts "route: the router stopped: $message"
    set stops [open $stop_file a]
    foreach line [split $route_log "\n"] {
      if {[string match {*ERROR DRT*} $line]} {
        puts $stops $line
      }
    }
    puts $stops $message
    close $stops
    exit 3
  }
  utl::teeStringEnd
}
