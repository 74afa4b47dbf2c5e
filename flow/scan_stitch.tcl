# -----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan chains by location after global placement
# -----------------------------------------------------------------------------

# Flops are grouped by the clock port that their clock pin traces back to,
# through clock gates and buffers, so a chain never changes clock. Each
# domain is cut into its chains along a serpentine over 4 um bands.

set block [ord::get_db_block]

source flow/scan_trace.tcl

proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] > 0}]
}

proc is_sync_first {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- domains ----

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq "" || ![dict exists $scan_chains $clock]} {
    error "scan stitch: no chain for the clock of [$inst getName] ($clock)"
  }
  dict lappend domain $clock $inst
}

# ----------------------------------------------------------------- chains ----

set band   [expr {4 * [$block getDbUnitsPerMicron]}]
set report [open $build/scan_chains.txt w]
puts $report "# chain clock length, then position instance polarity"
puts $report "# SDFH has only QN, so each stage inverts: polarity 1 marks a flop"
puts $report "# holding the complement of the bit shifted in at scan_in."

dict for {clock chains} $scan_chains {
  set flops {}
  foreach inst [dict get $domain $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

  set count [llength $chains]
  set total [llength $flops]
  set part  0
  foreach chain $chains {
    set start [expr {$part * $total / $count}]
    set end   [expr {($part + 1) * $total / $count - 1}]
    set order [lrange $flops $start $end]
    incr part

    # The last flop drives scan_out alone and is no synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
      set inst [lindex $order $k]
      if {![drives_port $inst] && ![is_sync_first $inst $scan_sync_first]} break
    }
    if {$k < 0} {
      error "scan stitch: chain $chain has no flop that may end it"
    }
    set order [lreplace $order $k $k]
    lappend order $inst

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie  [$port getNet]
    $port disconnect
    $port connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }

    puts $report "$chain $clock [llength $order]"
    set position 0
    foreach inst $order {
      puts $report "  $position [$inst getName] [expr {$position % 2}]"
      incr position
    }
  }
}
close $report
puts "scan stitch: [dict size $domain] clock domain(s), chains written to $build/scan_chains.txt"
