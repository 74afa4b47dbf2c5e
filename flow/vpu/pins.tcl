# -----------------------------------------------------------------------------
# pins.tcl : vpu pin order by interface and edge
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# Slice columns, west to east
set columns {}
foreach index {0 1 2 3} {
  set box [[$block findInst u_slice$index] getBBox]
  lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set middle [expr {$die_x / 2.0}]

proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# A row of pins along the north or south edge on M5, or along the west edge
# on M4, centred on a point and kept on that layer's track grid
proc place_row {edge pins centre step} {
  upvar order order
  set start [expr {$centre - ([llength $pins] - 1) * $step / 2.0}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list [track $along 0.012] [expr {$::die_y - $::pin_inset}]] -pin_size [list 0.024 $::pin_length] }
      south { place_pin -pin_name $pin -layer M5 -location [list [track $along 0.012] $::pin_inset] -pin_size [list 0.024 $::pin_length] }
      west  { place_pin -pin_name $pin -layer M4 -location [list $::pin_inset [track $along 0.012]] -pin_size [list $::pin_length 0.024] }
    }
    lappend order($edge) [list $pin [format %.3f [track $along 0.012]]]
    incr index
  }
}

# place_pin centres the shape on the given point. The point is set half a
# pin length inside the edge, so that the pin lies within the die and meets
# the edge.
set pin_length 0.24
set pin_inset  [expr {$pin_length / 2.0}]

proc track {value offset} {
  return [expr {round(($value - $offset) / 0.048) * 0.048 + $offset}]
}

set order(north) {}
set order(south) {}
set order(west)  {}

# ------------------------------------------------------------------ north ----

# Each slice's 64 bits of load data stand above that slice, over its staging
# file. The clock and its reset are at the middle of the edge, between the
# dispatch word and the load handshake. rst_n stood at the west edge's north
# end before, as the interface description did not say; from there its path
# to the ready registers at the middle missed its budget by 60 ps after the
# clock tree (R42).
foreach index {0 1 2 3} column $columns {
  lassign $column west east
  place_row north [bits load_data [expr {64 * $index}] [expr {64 * $index + 63}]] \
    [expr {($west + $east) / 2.0}] 0.96
}
set west_of_clock [concat [bits load_tag 0 7] load_valid load_ready disp_valid disp_ready [bits disp_data 0 39] rst_n]
set east_of_clock [bits disp_data 40 79]
place_row north $west_of_clock [expr {$middle - 0.288 * ([llength $west_of_clock] + 1) / 2.0}] 0.288
place_row north clk $middle 0.288
place_row north $east_of_clock [expr {$middle + 0.288 * ([llength $east_of_clock] + 1) / 2.0}] 0.288

# ------------------------------------------------------------------ south ----

# Each slice's store word stands below that slice, and the store handshake
# and reduction result at the middle, over the reduction unit
foreach index {0 1 2 3} column $columns {
  lassign $column west east
  place_row south [bits store_data [expr {64 * $index}] [expr {64 * $index + 63}]] \
    [expr {($west + $east) / 2.0}] 0.96
}

# The chains through slices 1 to 3 (4s to 4s+3) have both ends on this
# edge, by the slice's west side, whose lower end holds the slice's own
# scan pins. From the west edge, slice 3's scan output missed its budget
# by 53 ps through a run of five repeaters (R46), and its scan inputs had
# 3 ps to spare after the tree. Slice 2's pins stand east of the
# handshake, which fills the channel's mouth.
foreach index {1 2 3} {
  lassign [lindex $columns $index] west east
  set pins {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $index + $bit}]
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set offset [expr {$index == 2 ? 9.0 : 2.0}]
  place_row south $pins [expr {$west + $offset + 0.288 * ([llength $pins] - 1) / 2.0}] 0.288
}
set handshake [concat store_valid store_ready [bits store_tag 0 7] result_valid [bits result_tag 0 7] [bits result_data 0 31]]
place_row south $handshake $middle 0.288

# ------------------------------------------------------------------- west ----

# APB beside the APB registers at the west end of the north band. Below
# the APB, still level with the band, are scan enable, the scan inputs of
# chains 0 to 3 and 17 to 19 and the outputs of chains 17 to 19. Slice 0's
# chains return to the south end of this edge. Chain 16 holds the lowest
# top flops and keeps both ends in the south.
lassign [lindex $columns 0] west east bottom top
set apb [concat [bits apb_prdata 0 31] apb_pslverr apb_pready [bits apb_pprot 0 2] \
  [bits apb_pstrb 0 3] [bits apb_pwdata 0 31] [bits apb_paddr 0 11] \
  apb_pwrite apb_penable apb_psel apb_rst_n apb_clk]
set north_scan [list scan_en]
set south_scan [list "scan_in\[16\]" "scan_out\[16\]"]
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 16 || ($chain >= 4 && $chain < 16)} continue
  lappend north_scan "scan_in\[$chain\]"
  if {$chain < 16} {
    lappend south_scan "scan_out\[$chain\]"
  } else {
    lappend north_scan "scan_out\[$chain\]"
  }
}
place_row west [concat $north_scan $apb] [expr {($top + $die_y) / 2.0}] 0.288
place_row west [lreverse $south_scan] [expr {$bottom / 2.0}] 0.288

# ------------------------------------------------------------- pin orders ----

foreach edge {north south} {
  set out [open $build/pin_order_$edge.txt w]
  puts $out "# $edge edge pins, west to east: name x (um)"
  foreach entry [lsort -real -index 1 $order($edge)] {
    puts $out [format "%-16s %s" {*}$entry]
  }
  close $out
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports without a place, first [lindex $unplaced 0]"
}
