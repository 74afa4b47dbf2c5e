# -----------------------------------------------------------------------------
# route_repair.tcl : slew and supply-end repair on the routed top
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/$design/m7_grid.tcl
source flow/routed_timing.tcl
source flow/vpu/route_stops.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $sdc_func

# The slow corner alone, as sign-off times it
if {$corners ne "ss"} {
  error "route_repair.tcl runs at CORNERS=ss alone, not at '$corners'"
}

set lines {}

# ------------------------------------------------------- supply line ends ----

# pdngen ends each M7 supply wire at the far edge of the last M8 strap that
# it crosses, and the V7 array there keeps 4 nm of M7 beyond its outer cut.
# The rule deck asks for 11 nm on two opposite sides (V7.M7.EN.1), and a
# 32 nm wire on a 32 nm cut has none at its sides. R70's GDS had 40 such
# markers along the north edge, where the VSS wires end on the last VSS
# strap. Each such end gets an M7 patch of the wire's width that carries
# the wire 16 nm past the cut.
set m7         [$tech findLayer M7]
set v7         [$tech findLayer V7]
set end_needed 11
set end_given  16

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set wires {}
  set cuts  {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [via_of $box]
        if {[$via getBottomLayer] ne $m7} continue
        lassign [$box getViaXY] x y
        set low  {}
        set high {}
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $v7} {
            lappend low  [expr {$y + [$shape yMin]}]
            lappend high [expr {$y + [$shape yMax]}]
          }
        }
        lappend cuts [list $x [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
      } elseif {[$box getTechLayer] eq $m7} {
        lappend wires [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set patched 0
  foreach cut $cuts {
    lassign $cut x low high
    foreach wire $wires {
      lassign $wire x1 x2 y1 y2
      if {!($x1 < $x && $x < $x2 && $y1 <= $low && $high <= $y2)} continue
      if {$y2 - $high < $end_needed} {
        odb::dbSBox_create $swire $m7 $x1 [expr {$high - $end_given}] $x2 [expr {$high + $end_given}] STRIPE
        puts [format "route_repair: %s M7 end at (%.3f, %.3f) carried to %.3f" $name \
          [expr {$x / double($dbu)}] [expr {$y2 / double($dbu)}] [expr {($high + $end_given) / double($dbu)}]]
        incr patched
      }
      if {$low - $y1 < $end_needed} {
        odb::dbSBox_create $swire $m7 $x1 [expr {$low - $end_given}] $x2 [expr {$low + $end_given}] STRIPE
        puts [format "route_repair: %s M7 end at (%.3f, %.3f) carried to %.3f" $name \
          [expr {$x / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {($low - $end_given) / double($dbu)}]]
        incr patched
      }
    }
  }
  lappend lines [format "%-6s %d M7 line ends carried past their V7 cuts" $name $patched]
}

# ------------------------------------------------------------ slew report ----

# Load pins over their slew limit, from a report of the session
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set source [open $file r]
  set text   [read $source]
  close $source
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

# Extraction drops the router's patches from the database in memory, so the
# route's own parasitics are read, and this session extracts only after
# its write. With an extraction here, R72's incremental route found the
# patches gone everywhere (589,833 markers after a third of pass 0).
set spef [file rootname $::env(DATABASE)].spef
if {![file exists $spef]} {
  error "$spef is missing"
}
read_routed $spef
set violators [slew_violators $build/6_repair_slew_before.rpt]
lappend lines [format "%-6s %d pins over the slew limit, setup %.1f ps" before \
  [llength $violators] [sta::worst_slack -max]]

# --------------------------------------------------------------- snapshot ----

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------- repair ----

# The router's detours leave a few long nets slower than the global route
# had them. R70 read 16 pins over 0.32 ns at every corner: the reset's run
# into the store control (wire16166/A, 0.356 ns at SS, which also cost that
# path 186 ps and its -7.2 ps of setup) and the scan enable's last net in
# g_store[2] and g_store[3], 73 loads over two store words. Long wires are
# left alone: with the flow's 100 um limit the repair buffered 43 more
# nets, one buffer 88.5 um from its place (R72).
# The tree's non-default rules are taken off. With them, 414 of the 429
# markers that a variant of R72's incremental route left after pass 1
# (R75) lay on the 146 clock nets that carry them, against the rails and
# their neighbours on M1 and M2, where the first route had laid them.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
lappend lines [format "%-6s %d nets without their non-default rule" repair $rules]

remove_fillers
m7_single_grid
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

foreach port $port_buffers_held {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 10 -cap_margin 10
read_constraints $sdc_func

# repair_design weighs a net by its own wire estimate, which passes the
# scan enable's last net. Each net left with a pin over the limit in the
# extracted route is split at the median x of its loads, and each half gets
# a buffer at its centre.
set split_cell BUFx12f_ASAP7_75t_L
set nets {}
foreach entry [slew_violators $build/6_repair_slew_split.rpt] {
  set pin   [lindex $entry 0]
  set slash [string last / $pin]
  # The database keeps the netlist's escapes before brackets
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "slew report names $pin, whose instance the database lacks"
  }
  set name [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
  if {$name ni $nets} {
    lappend nets $name
  }
}
set split 0
foreach name $nets {
  set net   [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  if {[llength $loads] < 4} {
    lappend lines [format "%-6s %s has %d loads and is not split" repair $name [llength $loads]]
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set half  [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y inst mterm
      lappend pins [get_pins [$inst getName]/$mterm]
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set centre [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    # Without a name the command stops in the database's name maker, which
    # appends one serial to cells and nets alike. Cells and nets get prefixes
    # of their own, which hold the split's count and end before the serial,
    # so that no net takes a cell's name and no two splits meet.
    insert_buffer -buffer_cell $split_cell -load_pins $pins -location $centre \
      -buffer_name repair_split${split}_ -net_name repair_split_net${split}_
    incr split
  }
  lappend lines [format "%-6s %s split in two, %d loads" repair $name [llength $loads]]
}
lappend lines [format "%-6s %d buffers added at the split nets" repair $split]

# ------------------------------------------------------------------ place ----

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
lappend lines [format "%-6s %d cells added" repair $added]

# ---------------------------------------------------------------- reroute ----

# Nets whose pins changed, and the nets that the route's last markers name
proc marker_nets {report} {
  set nets {}
  set source [open $report r]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $source]] {
    lappend nets [string map {\\ {}} $name]
  }
  close $source
  return $nets
}

set names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  lappend names $name
}
set changed [llength $names]

set summary [open $build/6_route_summary.txt r]
if {![regexp -line {^router markers\s+(\d+)} [read $summary] -> markers]} {
  error "6_route_summary.txt holds no marker count"
}
close $summary
# The router's report, and any of route_clean's rounds written after it.
# The router writes its report ahead of its database, so the report is
# older than 6_1_route.odb (R72 read it as stale and rerouted no marked net).
set marked {}
if {$markers} {
  set first $build/6_route_drc.rpt
  lappend marked {*}[marker_nets $first]
  foreach report [glob -nocomplain $build/6_route_clean_*.rpt] {
    if {[file mtime $report] >= [file mtime $first]} {
      lappend marked {*}[marker_nets $report]
    }
  }
}
set marked [lsort -unique $marked]

# Nets whose pins the router found without access on an earlier attempt
set stop_file $::env(ROUTE_STOPS)
set stopped [stop_nets $stop_file]
if {[llength $stopped]} {
  puts "route_repair: [llength $stopped] nets from earlier stops of the router: $stopped"
}
set names [lsort -unique [concat $names $marked $stopped]]

set cleared 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
global_route -end_incremental
m7_kept_grids

set fillers {}
foreach master $filler_masters {
  foreach vt {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $master _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
lappend lines [format "%-6s %d nets changed, %d named by %d markers, %d from router stops, %d wires removed" \
  repair $changed [llength $marked] $markers [llength $stopped] $cleared]

# The router can stop on a pin of an untouched net that it finds without
# access (DRT-1231; R91, two minutes into pass 0, at a store entry
# register's SE pin): flow/vpu/route_stops.tcl
set report $build/6_repair_drc.rpt
set_routing_layers -signal $route_bottom_layer-$route_top_layer
route_or_stop $report $route_iterations $stop_file

set markers 0
if {[file exists $report]} {
  set source  [open $report r]
  set markers [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
lappend lines [format "%-6s %d router markers, %d unrouted nets" after $markers $unrouted]
if {$unrouted} {
  write_db $build/6_repair_unfinished.odb
  error "$unrouted nets are left without wires"
}

# Markers left stay in the database, and sign-off's rule deck judges them
write_db $build/6_repair.odb

# ----------------------------------------------------------------- timing ----

extract_routed $build/6_repair.spef
set violators [slew_violators $build/6_repair_slew.rpt]
lappend lines [format "%-6s %d pins over the slew limit, setup %.1f ps, hold %.1f ps" after \
  [llength $violators] [sta::worst_slack -max] [sta::worst_slack -min]]
report_corner_paths $build/6_repair_timing.rpt

set out [open $build/6_repair_summary.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
