# -----------------------------------------------------------------------------
# congestion_map.tcl : band routing demand and cell density by bin
# -----------------------------------------------------------------------------

set database $::env(DATABASE)
set output   $::env(OUTPUT)

proc fail {text} {
  puts "congestion_map: FAIL $text"
  exit 1
}

if {![file isfile $database]} {
  fail "$database is missing"
}
read_db $database
source flow/trunk_guides.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
file mkdir $output

set layers {M2 M3 M4 M5 M6 M7}
set bin_size 10.0

# ------------------------------------------------------------------ bands ----

set slice_low  ""
set slice_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vpu_slice"} continue
  set box [$inst getBBox]
  if {$slice_low eq "" || [$box yMin] < $slice_low}   { set slice_low  [$box yMin] }
  if {$slice_high eq "" || [$box yMax] > $slice_high} { set slice_high [$box yMax] }
}
if {$slice_low eq ""} {
  fail "no vpu_slice instance in $database"
}

# ---------------------------------------------------------------- gcells ----

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "$database has no gcell grid, so no global route"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set gcell   [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set columns [expr {[llength $grid_x] - 1}]
set step    [expr {max(1, round($bin_size * $dbu / $gcell))}]

proc column_of {x} {
  global grid_x
  return [lsearch -bisect -integer $grid_x $x]
}
proc row_of {y} {
  global grid_y
  return [lsearch -bisect -integer $grid_y $y]
}

# Whole gcell rows of each band, split into bin rows of about bin_size
set bands {}
foreach {band low high} [list south [$die yMin] $slice_low north $slice_high [$die yMax]] {
  set rows {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    if {[lindex $grid_y $j] >= $low && [lindex $grid_y $j+1] <= $high} {
      lappend rows $j
    }
  }
  set count [llength $rows]
  set parts [expr {max(1, round($count * $gcell / ($bin_size * $dbu)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [lindex $rows [expr {$part * $count / $parts}]]
    set last  [lindex $rows [expr {($part + 1) * $count / $parts - 1}]]
    lappend bands [list $band $part $first $last]
  }
}
array unset bin_of_row
foreach entry $bands {
  lassign $entry band part first last
  for {set j $first} {$j <= $last} {incr j} {
    set bin_of_row($j) [list $band $part]
  }
}

# ---------------------------------------------------------------- guides ----

# A run on its layer's direction uses one track at each gcell edge that it
# crosses, kept on the gcell before the edge as the router keeps it.
# Single-gcell guides are pin access and vias and use no track. A net with
# a non-default rule uses the tracks of its width and spacing, two for the
# tree builder's rules. Counted so, a fresh route of R125's database agrees
# with the router's own usage in 99.5% of the gcells of every layer.
proc tracks_of {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 1
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 1
  }
  return [expr {int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / [$layer getPitch]))}]
}

array unset wire
set guide_count 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    incr guide_count
    set name [[$guide getLayer] getName]
    if {$name ni $layers} continue
    set tracks [tracks_of $net [$guide getLayer]]
    set box [$guide getBox]
    set i0 [column_of [$box xMin]]
    set i1 [column_of [expr {[$box xMax] - 1}]]
    set j0 [row_of [$box yMin]]
    set j1 [row_of [expr {[$box yMax] - 1}]]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set i_end [expr {$i1 - 1}]
      set j_end $j1
    } else {
      set i_end $i1
      set j_end [expr {$j1 - 1}]
    }
    for {set j $j0} {$j <= $j_end} {incr j} {
      if {![info exists bin_of_row($j)]} continue
      for {set i $i0} {$i <= $i_end} {incr i} {
        incr wire($name,$i,$j) $tracks
      }
    }
  }
}
if {$guide_count == 0} {
  fail "$database holds no route guides"
}

# ----------------------------------------------------------------- trunk ----

# Every guide of a trunk net, as the rule report names trunk nets. A run
# spans more than one gcell; a guide that meets a pin is marked.
set stream [open $output/trunk.csv w]
puts $stream "net,layer,x0,y0,x1,y1,run,pin,rule"
set trunk [trunk_nets $block]
foreach net $trunk {
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set run [expr {[$box dx] > $gcell || [$box dy] > $gcell}]
    puts $stream [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%d,%d,%s" [string map {\\ {}} [$net getName]] \
      [[$guide getLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $run \
      [$guide isConnectedToTerm] $rule]
  }
}
close $stream

# -------------------------------------------------------------- blockage ----

# The gcell usage that a database keeps need not hold the wires (on R125's
# global route it holds the blockages alone), so the blockages are read from
# a global route of no net: every signal net is held as special, which the
# router skips. Layers, adjustment and the M7 grid are those of
# flow/vpu/global_route.tcl. The guides are read above, as this route may
# rewrite them; the database is not written.
source flow/vpu/m7_grid.tcl
set_routing_layers -signal M2-M7
set_routing_layers -clock  M6-M7
m7_single_grid
set_global_routing_layer_adjustment M2-M6 0.25

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    $net setSpecial
  }
}
global_route
set grid [$block getGCellGrid]

foreach name $layers {
  set layer [$tech findLayer $name]
  foreach entry $bands {
    lassign $entry band part first last
    for {set i 0} {$i < $columns} {incr i} {
      set key "$band,$part,[expr {$i / $step}],$name"
      if {![info exists cap($key)]} {
        set cap($key)         0
        set blocked_sum($key) 0
        set used($key)        0
        set over($key)        0
        set peak($key)        0.0
      }
      for {set j $first} {$j <= $last} {incr j} {
        set capacity [expr {round([$grid getCapacity $layer $i $j])}]
        set blocked  [expr {round([$grid getUsage $layer $i $j])}]
        set wires    [expr {[info exists wire($name,$i,$j)] ? $wire($name,$i,$j) : 0}]
        set demand   [expr {$blocked + $wires}]
        incr cap($key)         $capacity
        incr blocked_sum($key) $blocked
        incr used($key)        $wires
        if {$demand > $capacity} {
          incr over($key)
        }
        if {$capacity > 0 && double($demand) / $capacity > $peak($key)} {
          set peak($key) [expr {double($demand) / $capacity}]
        }
      }
    }
  }
}
set total_capacity 0
foreach key [array names cap] {
  incr total_capacity $cap($key)
}
if {$total_capacity == 0} {
  fail "the global route of $database gives no capacity in the bands"
}

# ----------------------------------------------------------------- cells ----

# Row area is the free area, as the rows are cut around every macro
proc bin_box {band part column} {
  global bands grid_x grid_y step columns
  foreach entry $bands {
    lassign $entry name index first last
    if {$name eq $band && $index == $part} break
  }
  set i1 [expr {min($columns, ($column + 1) * $step)}]
  return [list [lindex $grid_x [expr {$column * $step}]] [lindex $grid_y $first] \
               [lindex $grid_x $i1] [lindex $grid_y [expr {$last + 1}]]]
}

proc bin_of_point {x y} {
  global bin_of_row step
  set j [row_of $y]
  if {![info exists bin_of_row($j)]} {
    return ""
  }
  return [list {*}$bin_of_row($j) [expr {[column_of $x] / $step}]]
}

set bin_keys {}
foreach entry $bands {
  lassign $entry band part
  for {set column 0} {$column * $step < $columns} {incr column} {
    lappend bin_keys [list $band $part $column]
    set box_of($band,$part,$column) [bin_box $band $part $column]
    set rows_area($band,$part,$column)  0.0
    set cells_area($band,$part,$column) 0.0
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  foreach key $bin_keys {
    lassign $box_of([join $key ,]) x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set rows_area([join $key ,]) [expr {$rows_area([join $key ,]) + double($dx) * $dy / $dbu / $dbu}]
    }
  }
}

# Kind of a cell by its name. Registers and named gates carry their unit's
# path, synthesised logic is named _N_, and each repair or tree step has
# its own prefix.
proc kind_of {name} {
  set plain [string map {\\ {}} $name]
  switch -regexp -matchvar match -- $plain {
    {^(u_\w+|g_\w+\[\d+\])\.}                 { return [lindex $match 1] }
    {^hold\d}                                 { return hold }
    {^(wire|max_length|load_slew|rebuffer|split)\d} { return repeater }
    {^(input|output)\d}                       { return port_buffer }
    {^(clk|clock_|clknet|eco_|clone_)}        { return clock }
    {^(TAP|PHY_)}                             { return tap }
    {^_\d+_$}                                 { return logic }
  }
  return other
}

# Unit that a cell serves, forward and back through repair buffers and
# unnamed logic to the first named cell, slice pin or block port. Wide nets
# (clock, reset, scan enable) are not followed, as they tie every unit
# together.
proc owner_of {inst direction} {
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set depth 0
  while {[llength $queue] && $depth < 12} {
    set next {}
    foreach cell $queue {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$direction eq "sink" && ![$iterm isOutputSignal]} continue
        if {$direction eq "source" && ![$iterm isInputSignal]} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} continue
        foreach bterm [$net getBTerms] {
          return "port [regsub {\[\d+\]$} [$bterm getName] {}]"
        }
        foreach pin $pins {
          if {$direction eq "sink" && ![$pin isInputSignal]} continue
          if {$direction eq "source" && ![$pin isOutputSignal]} continue
          set other [$pin getInst]
          if {[dict exists $seen [$other getName]]} continue
          dict set seen [$other getName] 1
          if {[[$other getMaster] isBlock]} {
            set bus [regsub {\[\d+\]$} [[$pin getMTerm] getName] {}]
            return "[$other getName]/$bus"
          }
          set kind [kind_of [$other getName]]
          if {$kind ni {hold repeater port_buffer logic clock other}} {
            return $kind
          }
          lappend next $other
        }
      }
    }
    set queue $next
    incr depth
  }
  return unknown
}

set stream [open $output/cells.csv w]
puts $stream "name,master,band,row,column,x,y,area,kind,source,sink"
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bin [bin_of_point $x $y]
  if {$bin eq ""} continue
  incr placed
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set key [join $bin ,]
  set cells_area($key) [expr {$cells_area($key) + $area}]
  set kind [kind_of [$inst getName]]
  set source ""
  set sink   ""
  if {$kind in {hold repeater port_buffer logic other}} {
    set source [owner_of $inst source]
    set sink   [owner_of $inst sink]
  }
  puts $stream [format "%s,%s,%s,%d,%d,%.3f,%.3f,%.4f,%s,%s,%s" [string map {\\ {} , ;} [$inst getName]] \
    [$master getName] {*}$bin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $area $kind $source $sink]
}
close $stream
if {$placed == 0} {
  fail "no placed standard cell in the bands of $database"
}

# ------------------------------------------------------------------ bins ----

set stream [open $output/bins.csv w]
puts $stream "band,row,column,x0,y0,x1,y1,layer,capacity,blockage,wire,overflow_gcells,peak,row_area,cell_area,density"
foreach key $bin_keys {
  set cell_key [join $key ,]
  lassign $box_of($cell_key) x0 y0 x1 y1
  set density [expr {$rows_area($cell_key) > 0 ? $cells_area($cell_key) / $rows_area($cell_key) : 0.0}]
  foreach name $layers {
    set layer_key "$cell_key,$name"
    puts $stream [format "%s,%.3f,%.3f,%.3f,%.3f,%s,%d,%d,%d,%d,%.3f,%.2f,%.2f,%.4f" $cell_key \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      $name $cap($layer_key) $blocked_sum($layer_key) $used($layer_key) $over($layer_key) $peak($layer_key) \
      $rows_area($cell_key) $cells_area($cell_key) $density]
  }
}
close $stream

puts [format "congestion_map: %d bins %d gcells of %.2f um wide, %d guides, %d band cells, %d trunk nets, in %s" \
  [llength $bin_keys] $step [expr {$gcell / double($dbu)}] $guide_count $placed [llength $trunk] $output]
