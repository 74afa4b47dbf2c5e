# -----------------------------------------------------------------------------
# ir_top.tcl : static IR drop of the vpu grid with PSM
# -----------------------------------------------------------------------------

# Verdict on a step that can't run
proc fail {message} {
  puts "ir_top: FAIL $message"
  if {[info exists ::report] && [file isdirectory [file dirname $::report]]} {
    set out [open $::report w]
    puts $out "ir_top: FAIL $message"
    close $out
  }
  exit 1
}

foreach name {DATABASE SOURCES BUILD POWER SLICE_REPORT LIMITS CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Cell power at the typical corner, whose Liberty is at the 0.7 V supply
if {$::env(CORNERS) ne "tt"} {
  fail "CORNERS is $::env(CORNERS), tt expected"
}
set results      $::env(BUILD)
set sources      $::env(SOURCES)
set power_file   $::env(POWER)
set slice_report $::env(SLICE_REPORT)
set report       $results/report.txt

# POWER=sta takes OpenSTA's power at default activity, for development only
set development [expr {$power_file eq "sta"}]
set inputs      [list $::env(DATABASE) $sources $slice_report]
if {!$development} {
  lappend inputs $power_file
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}
file mkdir $results

# ----------------------------------------------------------------- design ----

source flow/load.tcl
source flow/$design/setup.tcl

if {$development} {
  read_constraints $sdc_func
  estimate_parasitics -placement
}

set db     [ord::get_db]
set tech   [$db getTech]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set supply 0.7

# ------------------------------------------------------------- resistance ----

# The kit's RC settings for OpenROAD, read by load.tcl, stop at M7 and V8,
# and its LEF gives no layer a resistance, so PSM would stop on M8 and M9.
# They take the kit's OpenRCX extraction rules instead, whose resistance
# table gives 8.44656e-3 and 8.89465e-3 kohm/um at their 0.040 um width.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# PSM reads the layers' resistance per square, which set_layer_rc stores
# as its value per um times the layer's minimum width, and per cut
set resistance_lines {}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  set layer [$tech findLayer $name]
  set value [$layer getResistance]
  if {!($value > 0.0)} {
    fail "$name has no resistance"
  }
  set from   [expr {$name in {M8 M9} ? "kit OpenRCX rules" : "kit RC settings"}]
  set unit   [expr {[$layer getType] eq "CUT" ? "ohm per cut" : "ohm per square"}]
  lappend resistance_lines [format "%-3s %8.4f %-15s %s" $name $value $unit $from]
}

# ------------------------------------------------------------ slice share ----

# Each rail's drop inside the slice, from the items of the ir check of the
# slice's sign-off report. The largest must agree with its ir_drop_pct.
if {[catch {package require json} message]} {
  fail "no JSON reader in this Tcl ($message)"
}
set in [open $slice_report]
set text [read $in]
close $in
if {[catch {json::json2dict $text} slice_json]} {
  fail "$slice_report cannot be read ($slice_json)"
}
if {[catch {dict get $slice_json checks ir items} items]} {
  fail "$slice_report holds no items of the ir check"
}
foreach item $items {
  if {[catch {dict get $item name} name] || ![regexp {^drop/(VDD|VSS)$} $name -> net]} continue
  set text [expr {[dict exists $item text] ? [dict get $item text] : ""}]
  set status [expr {[dict exists $item status] ? [dict get $item status] : ""}]
  if {$status eq "error" || ![regexp {^([0-9.]+(?:[eE][-+]?[0-9]+)?) %} $text -> value]} {
    fail "$slice_report: no drop measured for $net ($text)"
  }
  set slice_share($net) $value
}
foreach net {VDD VSS} {
  if {![info exists slice_share($net)]} {
    fail "$slice_report holds no drop/$net item"
  }
}
if {[catch {dict get $slice_json figures ir_drop_pct} figure] || ![string is double -strict $figure]} {
  fail "$slice_report holds no ir_drop_pct figure"
}
set slice_worst [expr {max($slice_share(VDD), $slice_share(VSS))}]
if {abs($slice_worst - $figure) > max(1e-3 * $figure, 1e-4)} {
  fail "$slice_report: worst net drop $slice_worst% disagrees with ir_drop_pct $figure%"
}

# ------------------------------------------------------------- partitions ----

set partitions    {}
set slice_count   0
set regfile_count 0
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    vpu_slice {
      lappend partitions $inst
      incr slice_count
    }
    fakeregfile_* {
      lappend partitions $inst
      incr regfile_count
    }
  }
}
if {$slice_count != 4 || $regfile_count != 5} {
  fail "$slice_count slices and $regfile_count register files found, 4 and 5 expected"
}

# ------------------------------------------------------------------ power ----

# Instances under the names of sign-off's power report, which drops the
# database's escapes
set instances {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $instances $name]} {
    fail "two instances are named $name"
  }
  dict set instances $name $inst
}

# Instances that draw current are the partitions and every cell with a
# Liberty view. Fillers and tap cells have none.
set liberty {}
proc draws_current {inst} {
  set master [[$inst getMaster] getName]
  if {$inst in $::partitions} {
    return 1
  }
  if {![dict exists $::liberty $master]} {
    dict set ::liberty $master [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
  }
  return [dict get $::liberty $master]
}

set power {}
if {$development} {
  # Slices at their own sign-off run's 37.89 mW, register files at the
  # specification's 1R1W figure
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst in $partitions || ![draws_current $inst]} continue
    dict set power [string map {\\ ""} [$inst getName]] [lindex [sta::instance_power $cell $scene] 3]
  }
  foreach inst $partitions {
    set value [expr {[[$inst getMaster] getName] eq "vpu_slice" ? 0.03789 : 0.002}]
    dict set power [string map {\\ ""} [$inst getName]] $value
  }
} else {
  set in [open $power_file]
  gets $in header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$power_file: unparsed header '$header'"
  }
  set number 1
  while {[gets $in line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![regexp {^[0-9.]+(?:[eE][-+]?[0-9]+)?$} [lindex $fields 5]] ||
        ![string is double -strict [lindex $fields 5]]} {
      fail "$power_file:$number: unparsed line '$line'"
    }
    lassign $fields name cell
    if {![dict exists $instances $name]} {
      fail "$power_file:$number: $name is not in the database"
    }
    if {[dict exists $power $name]} {
      fail "$power_file:$number: $name is listed twice"
    }
    set master [[[dict get $instances $name] getMaster] getName]
    if {$cell ne $master} {
      fail "$power_file:$number: $name is $cell in the file, $master in the database"
    }
    dict set power $name [expr {double([lindex $fields 5])}]
  }
  close $in

  # Sign-off's instance report gives a hardened slice no power of its own
  # and counts each at its own run's power, and adds the configuration's
  # macro_mw to each register file. The same is done here.
  if {[catch {dict get $slice_json figures power_mw} slice_mw] || ![string is double -strict $slice_mw] ||
      !($slice_mw > 0.0)} {
    fail "$slice_report holds no power_mw figure"
  }
  set limits    $::env(LIMITS)
  set macro_mw  {}
  set section   ""
  set in [open $limits]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*\[([^]]+)\]\s*$} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> master value]} {
      dict set macro_mw $master $value
    }
  }
  close $in
  foreach inst $partitions {
    set name   [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "vpu_slice"} {
      if {[dict exists $power $name] && [dict get $power $name] != 0.0} {
        fail "$power_file gives $name power of its own, [dict get $power $name] W"
      }
      dict set power $name [expr {$slice_mw * 1e-3}]
    } elseif {[dict exists $macro_mw $master] && [dict exists $power $name]} {
      dict set power $name [expr {[dict get $power $name] + [dict get $macro_mw $master] * 1e-3}]
    } else {
      fail "$limits gives $master no macro_mw"
    }
  }
}

foreach inst $partitions {
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $power $name] || !([dict get $power $name] > 0.0)} {
    fail "$power_file gives [$inst getName] ([[$inst getMaster] getName]) no power"
  }
}

# Instances with power, the partitions first
set drawing     $partitions
set cell_power  0.0
set cell_count  0
set quiet_count 0
dict for {name inst} $instances {
  if {$inst in $partitions} continue
  if {![dict exists $power $name]} {
    if {[draws_current $inst]} {
      fail "$power_file gives no power for $name ([[$inst getMaster] getName])"
    }
    set value 0.0
  } else {
    set value [dict get $power $name]
  }
  if {$value > 0.0} {
    lappend drawing $inst
    set cell_power [expr {$cell_power + $value}]
    incr cell_count
  } else {
    incr quiet_count
  }
}

# ------------------------------------------------------------------- taps ----

# PSM draws a block's whole current at one node, tied by 1 mohm to each of
# its supply pin shapes at the point nearest the block's centre, so the
# pins also meet there. Each slice and register file therefore leaves its
# supply nets, its pin shapes become top-level supply shapes, and its power
# goes to small tap instances laid every tap_pitch along each pin shape,
# which PSM joins to the grid at the tap's place.
#
# PSM adds a power set on a cell with a Liberty view to the cell's Liberty
# power at default activity, while its total shows the set power alone. So
# each standard cell with power draws it through taps on its own pin shapes
# in the same way, and no cell stays on the supply nets.
set tap_pitch 0.512
set tap_size  0.032

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
}

# One tap master for each net and layer
set layers {}
set masters {}
foreach inst $drawing {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {master_name master} $masters {
  foreach name {VDD VSS} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
      fail "$master_name has no $name pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set lef $results/taps.lef
set out [open $lef w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
foreach layer [dict keys $layers] {
  foreach name {VDD VSS} use {POWER GROUND} {
    puts $out "MACRO ir_tap_${layer}_$name"
    puts $out "  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $tap_size BY $tap_size ;"
    puts $out "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $out "        RECT 0 0 $tap_size $tap_size ;\n    END\n  END $name"
    puts $out "END ir_tap_${layer}_$name\n"
  }
}
puts $out "END LIBRARY"
close $out
read_lef $lef

# Taps along each pin shape, centred on it. Only the partitions' pin shapes
# join the grid, as the cells' lie on the M1 rails.
set tap_count 0
set step [expr {round($tap_pitch * $dbu)}]
set half [expr {round($tap_size * $dbu) / 2}]
foreach inst $drawing {
  set power_value [dict get $power [string map {\\ ""} [$inst getName]]]
  set partition   [expr {$inst in $partitions}]
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] origin_x origin_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] has orientation $orient"
  }
  foreach name {VDD VSS} {
    set net   [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set taps  {}
    foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        if {$partition} {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
            [expr {$origin_x + $x2}] [expr {$origin_y + $y2}] STRIPE
        }
        set layer [[$box getTechLayer] getName]
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
        set count  [expr {max(1, $length / $step)}]
        set start  [expr {($length - ($count - 1) * $step) / 2}]
        for {set index 0} {$index < $count} {incr index} {
          if {$horizontal} {
            set x [expr {$origin_x + $x1 + $start + $index * $step}]
            set y [expr {$origin_y + ($y1 + $y2) / 2}]
          } else {
            set x [expr {$origin_x + ($x1 + $x2) / 2}]
            set y [expr {$origin_y + $y1 + $start + $index * $step}]
          }
          lappend taps [list $layer $x $y]
        }
      }
    }
    set tap_power [expr {$power_value / [llength $taps]}]
    set index 0
    foreach tap $taps {
      lassign $tap layer x y
      set tap_name "ir_tap/[$inst getName]/$name/$index"
      set tap_inst [odb::dbInst_create $block [$db findMaster ir_tap_${layer}_$name] $tap_name]
      $tap_inst setLocation [expr {$x - $half}] [expr {$y - $half}]
      $tap_inst setPlacementStatus FIRM
      [$tap_inst findITerm $name] connect $net
      set_pdnsim_inst_power -inst $tap_name -power $tap_power
      incr index
    }
    incr tap_count $index
  }
}
puts "ir_top: $tap_count taps, pitch $tap_pitch um"

# ------------------------------------------------------------ power table ----

set slice_power   0.0
set regfile_power 0.0
foreach inst $partitions {
  set value [dict get $power [string map {\\ ""} [$inst getName]]]
  if {[[$inst getMaster] getName] eq "vpu_slice"} {
    set slice_power [expr {$slice_power + $value}]
  } else {
    set regfile_power [expr {$regfile_power + $value}]
  }
}
set total_power [expr {$slice_power + $regfile_power + $cell_power}]
set power_lines {}
foreach {label count value} [list slices $slice_count $slice_power \
                                 "register files" $regfile_count $regfile_power \
                                 "standard cells" $cell_count $cell_power \
                                 "total per net" "" $total_power] {
  lappend power_lines [format "%-15s %6s %8.2f mW %7.1f mA" $label $count \
    [expr {$value * 1e3}] [expr {$value / $supply * 1e3}]]
}

# ------------------------------------------------------------ feed points ----

# Sign-off's feed points, read from the fragment that its configuration
# includes. Each point is its own source the width of the M9 strap under it,
# as sign-off feeds each point alone. Sources grouped into 16 um bumps would
# take every strap under a pad and read lower.
set points {}
set in [open $sources]
set number 0
set net ""
while {[gets $in line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\]\s*$} $line]} continue
  if {[regexp {^sources\.(VDD|VSS)\s*=\s*\[\s*$} $line -> net]} continue
  if {$net ne "" && [regexp {^\]\s*$} $line]} {
    set net ""
    continue
  }
  if {$net eq "" || ![regexp {^\s*\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
    fail "$sources:$number: unparsed line '$line'"
  }
  if {$layer ne "M9"} {
    fail "$sources:$number: feed point on $layer, M9 expected"
  }
  lappend points [list $net $x $y]
}
close $in
if {$net ne ""} {
  fail "$sources: list of $net feed points not closed"
}

set voltage(VDD) $supply
set voltage(VSS) 0.0
set feed_lines {}
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set out [open $results/sources_$name.csv w]
  set widths {}
  foreach point [lsearch -all -inline -index 0 $points $name] {
    lassign $point net x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach strap $straps {
      lassign $strap x1 y1 x2 y2
      if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
        set width [expr {min($x2 - $x1, $y2 - $y1) / double($dbu)}]
        break
      }
    }
    if {$width == 0} {
      fail "$sources: $name feed point ($x, $y) lies on no M9 strap of $name"
    }
    puts $out [format "%.3f,%.3f,%.3f,%.2f" $x $y $width $voltage($name)]
    dict incr widths [format "%.3f" $width]
  }
  close $out
  if {![dict size $widths]} {
    fail "$sources: no feed point for $name"
  }
  set count 0
  dict for {width number} $widths {
    incr count $number
  }
  lappend feed_lines [format "%-3s %4d points, sources of %s um" $name $count [join [dict keys $widths] ", "]]
  puts "ir_top: [lindex $feed_lines end]"
}

# --------------------------------------------------------------- analysis ----

set top_limit   1.5
set total_limit 3.0

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach name {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {
    analyze_power_grid -net $name -vsrc $results/sources_$name.csv -voltage_file $results/voltage_$name.csv
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    fail "$name: analyze_power_grid: $message"
  }
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+) V} $log -> drop]} {
    fail "$name: no worst drop in PSM's report"
  }
  set psm_worst($name) $drop

  # PSM's total, printed to three digits, must be the power set here
  if {![regexp {Total power\s*:\s+([-0-9.eE+]+) W} $log -> psm_power]} {
    fail "$name: no total power in PSM's report"
  }
  if {abs($psm_power - $total_power) > 0.006 * $total_power} {
    fail [format "%s: PSM draws %.2f mW, %.2f mW set" $name [expr {$psm_power * 1e3}] [expr {$total_power * 1e3}]]
  }
}

# ---------------------------------------------------------------- results ----

# Terminal voltages by group: the slices' pins, the register files' pins,
# and the top's standard cells
set group_of {}
foreach inst $drawing {
  switch -glob [[$inst getMaster] getName] {
    vpu_slice     { dict set group_of [$inst getName] "slice pins" }
    fakeregfile_* { dict set group_of [$inst getName] "register file pins" }
    default       { dict set group_of [$inst getName] "standard cells" }
  }
}

set lines    {}
set verdicts {}
set failures 0
foreach name {VDD VSS} {
  set file $results/voltage_$name.csv
  if {![file isfile $file]} {
    fail "$name: PSM wrote no $file"
  }
  array unset worst
  set in [open $file]
  gets $in header
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$name: unparsed line '$line' in $file"
    }
    lassign $fields instance terminal layer x y value
    set drop [expr {$name eq "VDD" ? $supply - $value : $value}]
    if {![regexp {^ir_tap/(.+)/(VDD|VSS)/[0-9]+$} $instance -> owner] || ![dict exists $group_of $owner]} {
      fail "$name: $instance in $file is no tap"
    }
    set group [dict get $group_of $owner]
    if {![info exists worst($group)] || $drop > [lindex $worst($group) 0]} {
      regexp {^ir_tap_([^_]+)_} [[[$block findInst $instance] getMaster] getName] -> layer
      set worst($group) [list $drop $x $y $layer $owner]
    }
  }
  close $in
  foreach group {"slice pins" "register file pins" "standard cells"} {
    if {![info exists worst($group)]} {
      fail "$name: no $group in $file"
    }
    lassign $worst($group) drop x y layer owner
    lappend lines [format "%-3s %-19s %6.2f mV %5.2f%%  at (%.3f, %.3f) %s, %s" $name $group \
      [expr {$drop * 1e3}] [expr {$drop / $supply * 100}] $x $y $layer $owner]
  }

  # Every sink is a terminal, so PSM's worst node should be one. PSM prints
  # its worst drop to three digits. A worse node elsewhere still sets the
  # verdict, with the worst terminal's place.
  set top_worst 0.0
  foreach group [array names worst] {
    if {[lindex $worst($group) 0] > $top_worst} {
      set top_worst [lindex $worst($group) 0]
      set where $group
    }
  }
  if {$psm_worst($name) - $top_worst > 0.005 * $psm_worst($name) + 1e-5} {
    lappend lines [format "%-3s %-19s %6.2f mV, PSM's worst node, not a terminal" $name "grid" \
      [expr {$psm_worst($name) * 1e3}]]
    set top_worst $psm_worst($name)
  }
  set percent [expr {$top_worst / $supply * 100}]
  set sum     [expr {$percent + $slice_share($name)}]
  set ok      [expr {$percent <= $top_limit && $sum <= $total_limit}]
  lassign $worst($where) drop x y layer owner
  lappend verdicts [format "ir_top: %s %s %.2f mV, %.2f%% of 0.7 V %s %.1f%%, with the slice's %.2f%% %.2f%% %s %.0f%%, at (%.3f, %.3f) %s, %s%s" \
    [expr {$ok && !$development ? "PASS" : "FAIL"}] $name [expr {$top_worst * 1e3}] $percent \
    [expr {$percent <= $top_limit ? "within" : "over"}] $top_limit $slice_share($name) $sum \
    [expr {$sum <= $total_limit ? "within" : "over"}] $total_limit $x $y $layer $owner \
    [expr {$development ? " (development run, power not from sign-off)" : ""}]]
  if {!$ok || $development} {
    incr failures
  }
}

set out [open $report w]
puts $out "Database: $::env(DATABASE)"
puts $out "Feed points: $sources, each its own source"
foreach line $feed_lines {
  puts $out "  $line"
}
puts $out "Partitions: taps every $tap_pitch um on their pin shapes ($tap_count taps)"
puts $out "Slice drop: $slice_report, VDD $slice_share(VDD)%, VSS $slice_share(VSS)%\n"
puts $out "Resistance as PSM reads it:"
foreach line $resistance_lines {
  puts $out "  $line"
}
if {$development} {
  puts $out "\nPower at tt, $supply V, from OpenSTA at default activity, slices at 37.89 mW and register files\nat 2 mW (development run, not sign-off's power):"
} else {
  puts $out "\nPower at tt, $supply V, from $power_file ($quiet_count cells without power left out):"
}
foreach line $power_lines {
  puts $out "  $line"
}
puts $out "\nWorst drop by group:"
foreach line $lines {
  puts $out "  $line"
}
puts $out ""
foreach line $verdicts {
  puts $out $line
}
close $out
foreach line [concat $resistance_lines $power_lines $lines] {
  puts "ir_top: $line"
}
foreach line $verdicts {
  puts $line
}
exit [expr {$failures > 0}]
