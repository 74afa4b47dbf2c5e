# -----------------------------------------------------------------------------
# pins.tcl : pin order of each edge from a final database
# -----------------------------------------------------------------------------

source flow/load.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set output   $::env(OUTPUT)
set edges    $::env(EDGES)
set database $::env(DATABASE)

# Interfaces by port name, first match taken. The top's follow
# Paikauhale-VPU interface, section 1, and the slice's the pin table of
# Paikauhale-VPU specification, section 8.2.
set interfaces [dict create \
  vpu {
    {clk rst_n apb_clk apb_rst_n} clock/reset
    disp_*                        dispatch
    load_*                        load
    store_*                       store
    result_*                      result
    apb_*                         apb
    scan_*                        scan
  } \
  vpu_slice {
    {clk rst_n}                   clock/reset
    issue_*                       issue
    {load_word_* load_credit}     load
    done_*                        done
    store_word_*                  store
    partial_*                     partial
    writeback_*                   writeback
    slice_index*                  strap
    scan_*                        scan
  }]

proc interface_of {name} {
  dict for {patterns interface} [dict get $::interfaces $::design] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $interface
      }
    }
  }
  error "pins: $name belongs to no interface"
}

# ------------------------------------------------------------------- pins ----

# A pin belongs to the edge that its shape touches
foreach edge {north south east west} {
  set order($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pins: $name has [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    error "pins: $name is on no edge of the die"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend order($edge) [list $name [interface_of $name] [[$box getTechLayer] getName] $x $y]
}

# ----------------------------------------------------------------- report ----

# North and south run west to east, west and east run north to south
foreach edge {north south east west} {
  set count [llength $order($edge)]
  if {$edge ni $edges} {
    if {$count} {
      error "pins: $count pins on the $edge edge, which is not among $edges"
    }
    continue
  }
  if {$count == 0} {
    error "pins: no pin on the $edge edge"
  }
  if {$edge in {north south}} {
    set pins [lsort -real -index 3 $order($edge)]
    set direction "west to east"
  } else {
    set pins [lsort -real -decreasing -index 4 $order($edge)]
    set direction "north to south"
  }
  set out [open $output/${design}_pins_$edge.txt w]
  puts $out "# $design $edge edge, $count pins, $direction, from $database"
  puts $out "# pin centre in um from the block's lower left corner"
  puts $out [format "%-20s %-12s %-5s %10s %10s" "# pin" interface layer x y]
  foreach pin $pins {
    lassign $pin name interface layer x y
    puts $out [format "%-20s %-12s %-5s %10.3f %10.3f" $name $interface $layer $x $y]
  }
  close $out
  puts "pins: $design $edge edge, $count pins"
}
