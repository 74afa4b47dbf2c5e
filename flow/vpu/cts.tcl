# -----------------------------------------------------------------------------
# cts.tcl : vpu clock trunk, band trees, balance against slices
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
read_constraints $sdc_func

proc add_buffer {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Nets below a band root that clock registers, through buffers and, for the
# gated kind, clock gates
proc leaf_nets {band kind} {
  set nets   [list [[ord::get_db_block] findNet clock_${band}_$kind]]
  set leaves {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match SDFH* $master]} {
        lappend leaves $net
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [lsort -unique $leaves]
}

# Register clock pins below a band root, taken from the timer by net name
proc band_pins {band kind} {
  set pins {}
  foreach net [leaf_nets $band $kind] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[string match */CLK [get_full_name $pin]] &&
          [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# -------------------------------------------------------------- geometry ----

set die        [$block getDieArea]
set centre     [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set slice_box  [[$block findInst u_slice0] getBBox]
set slice_low  [expr {[$slice_box yMin] / double($dbu)}]
set slice_top  [expr {[$slice_box yMax] / double($dbu)}]
set slice_mid  [expr {($slice_low + $slice_top) / 2.0}]
set north_mid  [expr {($slice_top + [$die yMax] / double($dbu)) / 2.0}]
set south_mid  [expr {$slice_low / 2.0}]

# ------------------------------------------------------------------ sinks ----

# The slices' clock pins go on the trunk. Register files are taken off the
# net for the tree and get a buffer of their own afterwards, so that the
# tree builder does not give them a macro tree that runs early. Clock gates
# and registers of each band get separate trees, the registers' behind a
# delay that matches the gates' own branches.
set clock      [[$block findBTerm clk] getNet]
set slice_pins {}
set files      {}
foreach band {north south} {
  set sinks($band,gates)     {}
  set sinks($band,registers) {}
  set sinks($band,port)      {}
}
foreach iterm [$clock getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set band [expr {$y / double($dbu) > $slice_mid ? "north" : "south"}]
  if {$master eq "vpu_slice"} {
    lappend slice_pins $iterm
  } elseif {[string match fakeregfile* $master]} {
    lappend files $iterm
  } elseif {[string match ICG* $master] && [string map {\\ {}} [$inst getName]] in $cts_port_gates} {
    lappend sinks($band,port) $iterm
  } elseif {[string match ICG* $master]} {
    lappend sinks($band,gates) $iterm
  } else {
    lappend sinks($band,registers) $iterm
  }
}
foreach iterm [$clock getITerms] {
  $iterm disconnect
}
puts "cts: [llength $slice_pins] slice pins, [llength $files] register file pins"

# ------------------------------------------------------------------ trunk ----

# One root below the clk pin feeds the slice trunk and the band trunk. The
# slice trunk ends in a buffer over each slice's clock pin. The band trunk
# reaches the roots at the middle of each band, the south ones through the
# central channel. Trunk nets route on M6 and M7.
set top_y [expr {[$die yMax] / double($dbu) - 3.0}]
set trunk [add_net clock_trunk]
add_buffer $cts_root_buffer clock_root $centre $top_y $clock $trunk

set slices [add_net clock_slices]
set slice_head [add_buffer $cts_trunk clock_slices_root [expr {$centre + 2.0}] $top_y $trunk $slices]
foreach iterm $slice_pins {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set net  [add_net clock_[$inst getName]]
  add_buffer $cts_trunk clock_[$inst getName]_driver $x [expr {$slice_top + 2.0}] $slices $net
  $iterm connect $net
}

set bands [add_net clock_bands]
add_buffer $cts_trunk clock_bands_root [expr {$centre - 2.0}] $top_y $trunk $bands

set tree_nets {}
foreach band {north south} y [list $north_mid $south_mid] {
  foreach kind {gates registers} offset {-2.0 2.0} {
    set net [add_net clock_${band}_$kind]
    set root_head($band,$kind) [add_buffer $cts_trunk clock_${band}_${kind}_root [expr {$centre + $offset}] $y $bands $net]
    foreach iterm $sinks($band,$kind) {
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
  }
}

# A clock gate of port registers that spread over the block's width
# (cts_port_gates) gets a root of its own beside it, off the band trunk.
# Its wide tree runs later than the band's others, and the port budgets
# want every port register near the mean (R38: the load staging's port
# registers 95.6 ps from it at SS, behind one gate). The balance below
# gives this root only what delay it lacks.
foreach band {north south} {
  if {![llength $sinks($band,port)]} continue
  set net [add_net clock_${band}_port]
  set box [[lindex $sinks($band,port) 0] getBBox]
  set x   [expr {[$box xMin] / double($dbu) - 2.0}]
  set y   [expr {[$box yMin] / double($dbu)}]
  set root_head($band,port) [add_buffer $cts_trunk clock_${band}_port_root $x $y $bands $net]
  foreach iterm $sinks($band,port) {
    $iterm connect $net
  }
  if {[llength $sinks($band,port)] > 1} {
    lappend tree_nets [$net getName]
  }
  puts "cts: $band band, [llength $sinks($band,port)] port gate(s) on a root of their own"
}

# ------------------------------------------------------------- band trees ----

# Nets behind clock gates get a tree only when they are named. They are
# renamed first, as the tree builder does not find the netlist's escaped
# names.
set gate 0
foreach band {north south} {
  foreach iterm [concat $sinks($band,gates) $sinks($band,port)] {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      $gated rename clock_gated$gate
      lappend tree_nets clock_gated$gate
      incr gate
    }
  }
}
# apb_clk's registers get a tree of their own from a root buffer at the
# port, which also gives the port its buffer. Its registers are not
# balanced against clk's, as the two clocks are asynchronous.
set apb_clock [[$block findBTerm apb_clk] getNet]
$apb_clock setSigType CLOCK
lappend tree_nets [$apb_clock getName]

puts "cts: trees for [llength $tree_nets] nets"

clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_max_diameter $cts_cluster_diameter

# Each register file gets a buffer of its own beside its clock pins, fed
# from the net that feeds the nearest leaf buffer of the free registers. It
# then sees the clock one buffer after that level, as those registers do.
set leaves {}
foreach band {north south} {
  foreach net [leaf_nets $band registers] {
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
}

set file_pins {}
foreach iterm $files {
  dict lappend file_pins [[$iterm getInst] getName] $iterm
}
dict for {name pins} $file_pins {
  set box [[lindex $pins 0] getBBox]
  set x   [expr {[$box xMin] / double($dbu)}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set d [expr {abs($leaf_x / double($dbu) - $x) + abs($leaf_y / double($dbu) - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  set feed [[$best findITerm A] getNet]
  set net  [add_net clock_[string map {\\ {} . _ \[ _ \] _} $name]]
  add_buffer $cts_file_buffer [$net getName]_driver [expr {$x - 2.0}] $y $feed $net
  foreach iterm $pins {
    $iterm connect $net
  }
}

# ------------------------------------------------------------ wide leaves ----

# The tree builder leaves leaf nets that spread their registers along a
# band: R50's tree had a BUFx12 driving 8 of a store word's entry registers
# over 111 um, whose clock slew read 127.85 ps at TT against 60 (R51). A
# leaf net whose registers span more than cts_leaf_span um across x, or
# that drives more than cts_leaf_sinks of them, is cut into groups, west to
# east, each within both. Leaf nets of clock gates are left as built: split
# too, they brought the gates' clocks earlier, and the enable of a store
# word's output gate missed setup at SS by 11.3 ps at global route (R60),
# against +11.0 ps without (R62). The group nearest the
# leaf buffer keeps it; each other group gets a copy of the buffer at its
# centre, fed from the leaf buffer's own input. On the slice's global-route
# views (R58, placement parasitics, TT) the tree without this step had 197
# of 5,640 register and gate clock pins over 60 ps, the worst 165.3 ps. On
# the slice's final views at global route (TT, global-route parasitics)
# none were over with the gates' leaves split too (R60, worst 55.3 ps) and
# 28 without (R62, worst 96.0 ps, a leaf of 15 clock gates over 74.5 um in
# the north band), which stay open.
proc split_leaves {span most} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {round($span * $dbu)}]
  set split 0
  set added 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set head [$driver getInst]
    if {![string match BUF* [[$head getMaster] getName]]} continue
    set sinks {}
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      # The tree builder's dummy loads stay where they are
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      if {![string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
        set registers 0
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
    if {!$registers || [llength $sinks] < 2} continue
    set sinks [lsort -integer -index 0 $sinks]
    if {[lindex $sinks end 0] - [lindex $sinks 0 0] <= $limit && [llength $sinks] <= $most} {
      # A leaf buffer far from its registers moves to their centre, and the
      # long wire moves up to the stronger level above, where
      # repair_clock_nets can buffer it
      lassign [$head getLocation] head_x head_y
      set sum_x 0
      set sum_y 0
      foreach sink $sinks {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set centre_x [expr {$sum_x / [llength $sinks]}]
      set centre_y [expr {$sum_y / [llength $sinks]}]
      if {abs($centre_x - $head_x) + abs($centre_y - $head_y) > $limit} {
        $head setLocation $centre_x $centre_y
        incr moved
      }
      continue
    }

    set groups {}
    set group  {}
    foreach sink $sinks {
      if {[llength $group] && ([lindex $sink 0] - [lindex $group 0 0] > $limit ||
                               [llength $group] >= $most)} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group

    lassign [$head getLocation] head_x head_y
    set keep     0
    set distance 1e18
    set centres  {}
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 0]
        incr sum_y [lindex $sink 1]
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      lappend centres $centre
      set d [expr {abs([lindex $centre 0] - $head_x) + abs([lindex $centre 1] - $head_y)}]
      if {$d < $distance} {
        set distance $d
        set keep [expr {[llength $centres] - 1}]
      }
    }
    set input [[$head findITerm A] getNet]
    set index 0
    foreach group $groups centre $centres {
      if {$index != $keep} {
        set name  [$net getName]_split$index
        set piece [add_net $name]
        add_buffer [[$head getMaster] getName] ${name}_driver \
          [expr {[lindex $centre 0] / double($dbu)}] [expr {[lindex $centre 1] / double($dbu)}] $input $piece
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $piece
        }
        incr added
      }
      incr index
    }
    incr split
  }
  puts "cts: $split leaf nets wider than $span um or with more than $most sinks split, $added buffers added, $moved leaf buffers moved"
}

# Twice, as repair_clock_nets buffers long wires into new leaf nets
foreach pass {1 2} {
  split_leaves $cts_leaf_span $cts_leaf_sinks
  estimate_parasitics -placement
  repair_clock_nets
}
global_connect
detailed_placement

# ---------------------------------------------------------------- balance ----

# Slice registers see the clock at the slice pin plus the slice's own mean
# insertion delay, from the min and max clock tree paths of its timing
# view. Delay buffers are added ahead of the earlier root until each
# band's free and gated registers are within half a buffer of each other
# and of the slices' registers.
#
# One delay buffer adds about 24.5 ps at the slow corner. With a tolerance
# of 12 ps, two roots 12.2 ps apart swap places with every buffer, and on
# the slice with its banks apart (R82) the north band's three roots climbed
# from 300 to 510 ps in the 32 rounds, past the south band's 467 ps. Just
# over half a buffer leaves each pair within the tolerance after one step.
set balance_tolerance 13.0
set view [open $slice_views/vpu_slice_ss.lib r]
set text [read $view]
close $view
regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> early
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> late
set insertion [expr {($early + $late) / 2.0}]

set ::clock_tree_built 1
read_constraints $sdc_func

# Mean clock latency in ps of a band's free or gated registers, or of the
# slices' registers, with timing brought up to date first. With several
# corners the tree is balanced at the first, the slow one.
proc latency {group} {
  global insertion
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  if {$group eq "slices"} {
    set pins [get_pins u_slice*/clk]
  } else {
    set pins [band_pins {*}$group]
  }
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times  [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk]} continue
    set times [dict get $times clk]
    if {[llength $::corners]} {
      set time [dict get $times [lindex $::corners 0]]
    } else {
      set time [lindex [dict values $times] 0]
    }
    set total [expr {$total + [sta::time_sta_ui $time]}]
    incr count
  }
  set mean [expr {$total / max($count, 1)}]
  if {$group eq "slices"} {
    set mean [expr {$mean + $insertion}]
  }
  return $mean
}

proc add_delay {head name} {
  global cts_delay
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set input [[$head findITerm A] getNet]
  set net   [add_net ${name}_net]
  lassign [$head getLocation] x y
  set delay [add_buffer $cts_delay $name [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}] $input $net]
  [$head findITerm A] connect $net
  return $delay
}

# One buffer a round: first where a band's two trees differ, then where a
# band is early against the slices, then on the slice trunk where the top
# is late
set step 0
for {set round 0} {$round < 32} {incr round} {
  estimate_parasitics -placement
  set slice [latency slices]
  set added 0
  foreach band {north south} {
    set free  [latency [list $band registers]]
    set gated [latency [list $band gates]]
    puts [format "cts: %s band free registers %.1f ps, gated %.1f ps, slices %.1f ps" $band $free $gated $slice]
    set port_late 0.0
    if {[info exists root_head($band,port)]} {
      set port [latency [list $band port]]
      set port_late [expr {$port - $free}]
      puts [format "cts: %s band port gate's registers %.1f ps" $band $port]
    }
    if {$port_late <= -$balance_tolerance} {
      set root_head($band,port) [add_delay $root_head($band,port) clock_delay[incr step]]
      incr added
    } elseif {abs($gated - $free) >= $balance_tolerance} {
      set kind [expr {$gated > $free ? "registers" : "gates"}]
      set root_head($band,$kind) [add_delay $root_head($band,$kind) clock_delay[incr step]]
      incr added
    } elseif {$slice - ($free + $gated) / 2.0 >= $balance_tolerance} {
      foreach kind {registers gates} {
        set root_head($band,$kind) [add_delay $root_head($band,$kind) clock_delay[incr step]]
      }
      incr added
    }
  }
  if {$added} continue
  set top [mean_clock_arrival clk [lindex $corners 0]]
  puts [format "cts: top registers %.1f ps, slice registers %.1f ps" $top $slice]
  if {$top - $slice < $balance_tolerance} break
  set slice_head [add_delay $slice_head clock_delay[incr step]]
}
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the tree in place.
read_constraints $sdc_func

# ----------------------------------------------------------------- repair ----

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports ----

estimate_parasitics -placement
set timing $build/4_1_cts_timing.rpt
report_tns                                              > $timing
report_wns                                              >> $timing
report_worst_slack -min                                 >> $timing
report_clock_skew                                       >> $timing
report_design_area                                      >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                   >> $timing

set out [open $build/4_cts_balance.txt w]
puts $out [format "top registers   %.1f ps" [mean_clock_arrival clk [lindex $corners 0]]]
puts $out [format "slice registers %.1f ps" [latency slices]]
foreach band {north south} {
  foreach kind {registers gates port} {
    if {$kind eq "port" && ![info exists root_head($band,port)]} continue
    puts $out [format "%s %-9s %.1f ps" $band $kind [latency [list $band $kind]]]
  }
}
close $out

source flow/path_groups.tcl
report_path_groups $build/4_1_cts_groups.rpt

write_db $build/4_1_cts.odb
