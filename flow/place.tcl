# -----------------------------------------------------------------------------
# place.tcl : repair, legalisation, placed checks and reports
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set block [ord::get_db_block]
read_constraints $sdc_func

# ----------------------------------------------------------- port buffers ----

# Only where the design's settings ask for them. An input held by case
# analysis is passed over by buffer_ports, so it gets its buffer here.
set held {}
if {[info exists port_buffers] && $port_buffers} {
  buffer_ports -inputs -outputs
  foreach port $port_buffers_held {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_held_cell \
      -buffer_name ${port}_buffer -net_name ${port}_buffered
    lappend held $port
  }
}

# ---------------------------------------------------- repair and legalise ----

# repair_design also passes over nets held constant, so the held ports are
# released for it and the constraints read again after
estimate_parasitics -placement
foreach port $held {
  unset_case_analysis [get_ports $port]
}
repair_design
if {[llength $held]} {
  read_constraints $sdc_func
}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------- checks ----

# Every endpoint constrained, no loop, no unclocked register
utl::teeStringBegin
check_setup -verbose
set setup [string trim [utl::teeStringEnd]]
if {$setup ne ""} {
  error "check_setup is not clean"
}

# Banks inside the core, fixed, on the manufacturing grid and clear of
# each other
set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# ---------------------------------------------------------------- reports ----

estimate_parasitics -placement

set timing $build/3_place_timing.rpt
report_tns                                                    > $timing
report_wns                                                    >> $timing
report_design_area                                            >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1                         >> $timing
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end                                                 > $build/3_place_endpoints.rpt

# Vt mix over placed cells, taps left out
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set out [open $build/3_place_vt.txt w]
dict for {vt count} $counts {
  puts $out [format "%-4s %7d %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
}
close $out

source flow/path_groups.tcl
report_path_groups $build/3_place_groups.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
