# -----------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and summary
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl
source flow/routed_timing.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

# ----------------------------------------------------------------- output ----

write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

# ---------------------------------------------------------------- summary ----

# Cells leave out fill and taps. Utilisation counts cells, taps and banks
# over the core.
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set cells 0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    BLOCK*        { set macro_area [expr {$macro_area + $area}] }
    CORE_WELLTAP  { set tap_area [expr {$tap_area + $area}] }
    CORE_SPACER   { incr fill }
    default {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]

set out [open $build/6_final_summary.txt w]
puts $out [format "%-22s %.2f x %.2f" "core um"        $core_width $core_height]
puts $out [format "%-22s %d"         "cells"           $cells]
puts $out [format "%-22s %.1f"       "cell area um2"   $cell_area]
puts $out [format "%-22s %.1f"       "tap area um2"    $tap_area]
puts $out [format "%-22s %.1f"       "bank area um2"   $macro_area]
puts $out [format "%-22s %.1f"       "utilisation %"   $utilisation]
puts $out [format "%-22s %d"         "fill cells"      $fill]
close $out

# ----------------------------------------------------------------- timing ----

extract_routed $build/6_final.spef
set slacks [corner_slacks]
report_corners $build/6_final_timing.txt $slacks
report_corner_paths $build/6_final_timing.rpt
report_clock_skew >> $build/6_final_timing.rpt
