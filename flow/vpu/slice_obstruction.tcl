# -----------------------------------------------------------------------------
# slice_obstruction.tcl : clear the slice's M6 supply pins in its LEF
# -----------------------------------------------------------------------------

# The abstract covers every occupied layer with one obstruction, which on M6
# also covers the supply pins. The top lands its M7 vias on those pins, so
# over the pins' span the M6 obstruction is cut into strips that stay one
# spacing clear of them. The gaps left are too narrow for a wire.
set lef     $views/vpu_slice.lef
set spacing 0.032

set source [open $lef r]
set lines  [split [read $source] "\n"]
close $source

set section ""
set layer   ""
set pins    {}
foreach line $lines {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} { set section supply }
  if {[regexp {^\s*END (VDD|VSS)\s*$} $line]} { set section "" }
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
  if {$section eq "supply" && $layer eq "M6" &&
      [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    lappend pins [list $y1 $y2]
    set west $x1
    set east $x2
  }
}
set pins [lsort -real -index 0 $pins]

set out     [open $lef w]
set section ""
set skip    0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
  if {$skip} {
    set skip 0
    regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2
    puts $out [format "     RECT  %s %s %s %s ;" $x1 $y1 $west $y2]
    puts $out [format "     RECT  %s %s %s %s ;" $east $y1 $x2 $y2]
    set low $y1
    foreach pin $pins {
      lassign $pin bottom top
      if {$bottom - $spacing > $low} {
        puts $out [format "     RECT  %s %.3f %s %.3f ;" $west $low $east [expr {$bottom - $spacing}]]
      }
      set low [expr {$top + $spacing}]
    }
    puts $out [format "     RECT  %s %.3f %s %s ;" $west $low $east $y2]
    continue
  }
  puts $out $line
  if {$section eq "obs" && [regexp {^\s*LAYER M6 ;} $line]} {
    set skip 1
  }
}
close $out
puts "slice_obstruction: M6 obstruction cut around [llength $pins] supply pins"
