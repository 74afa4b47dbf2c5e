# -----------------------------------------------------------------------------
# floorplan.tcl : vpu outline, slices, macros, bands, pins and grid
# -----------------------------------------------------------------------------

# load.tcl links the netlist right after the kit's views, and the netlist
# instantiates the hardened slice, so its abstract and timing view are read
# on the way into the link.
rename link_design link_kit_design
proc link_design {top} {
  read_lef     build/vpu/slice_views/vpu_slice.lef
  read_liberty build/vpu/slice_views/vpu_slice_ss.lib
  link_kit_design $top
}

source flow/load.tcl
source flow/$design/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value pitch {offset 0.0}} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# ---------------------------------------------------------------- outline ----

# The slices stand in one row between the south and north bands. Their
# height is a whole number of rows, and their x and y sit on the M4 and M5
# pin pitch of 0.048 um, so the slice pins meet the top's tracks.
set slices {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vpu_slice          { lappend slices [$inst getName] }
    fakeregfile_128x64 { set queue $inst }
  }
}
set slices [lsort -dictionary $slices]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width  [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

set pin_pitch    0.048
set slice_pitch  [expr {ceil(($slice_width + $slice_channel) / $pin_pitch) * $pin_pitch}]
set slice_rows   [expr {round(ceil($slice_height / $row_height))}]
set core_width   [expr {3 * $slice_pitch + $slice_width}]
set core_width   [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height  [expr {($south_band_rows + $slice_rows + $north_band_rows) * $row_height}]
set die_width    [expr {$core_width + 2 * $floorplan_side}]
set die_height   [expr {$core_height + 2 * $floorplan_margin}]

puts [format "floorplan: slice %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $slice_width $slice_height [expr {$slice_pitch - $slice_width}] $die_width $die_height \
  [expr {$die_width / $die_height}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $floorplan_side $floorplan_margin \
                   [expr {$die_width - $floorplan_side}] [expr {$die_height - $floorplan_margin}]] \
  -site asap7sc7p5t

# ----------------------------------------------------------------- tracks ----

# M7 runs north-south on a 64 nm pitch. Track 4k+3 of every group of four
# is left to the cluster mesh over the whole block, so the kept tracks are
# three interleaved grids of four times the pitch. M6 keeps the stock grid
# at the top, as only the slices reserve it.
set m7_pitch    0.064
set m7_offset   0.016
set m7_reserved 3
set out    [open $build/make_tracks.tcl w]
set source [open $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl r]
foreach line [split [read $source] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^make_tracks M7 } $line]} {
    puts $out $line
    continue
  }
  for {set track 0} {$track < 4} {incr track} {
    if {$track == $m7_reserved} continue
    set x [format %.3f [expr {$m7_offset + $track * $m7_pitch}]]
    puts $out "make_tracks M7 -x_offset $x -x_pitch [format %.3f [expr {4 * $m7_pitch}]] -y_offset 0.016 -y_pitch 0.064"
  }
}
close $source
close $out
source $build/make_tracks.tcl
set_layers

# ----------------------------------------------------------------- slices ----

# West to east in index order, on the south band
set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set slice_y [expr {$core_ly + $south_band_rows * $row_height}]
set slice_x [snap $core_lx $pin_pitch]

set index 0
foreach name $slices {
  set x [expr {$slice_x + $index * $slice_pitch}]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0
  set slice_column($index) [list $x [expr {$x + $slice_width}]]
  incr index
}
set slice_top [expr {$slice_y + $slice_height}]
set centre    [expr {($core_lx + $core_ux) / 2.0}]

# ------------------------------------------------------------ band macros ----

# Each load staging file sits at the top of the north band over its slice,
# centred under that slice's load_data pins. All pins are on the macros'
# west edge, which faces the port registers and the dispatcher.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {g_slice\\?\[(\d)\\?\]\.u_staging} $name -> index]} continue
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  lassign $slice_column($index) west east
  set x [snap [expr {($west + $east) / 2.0 - $width / 2.0}] $site_width $core_lx]
  set y [expr {floor(($core_uy - $macro_halo - $height) / $pin_pitch) * $pin_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set staging_west($index) $x
}

# The queue fills all but 2.5 um of the band's height and blocks M1 to M4,
# so nets along the band cross it almost only on M6. It stands against the
# third staging file, at the east end of the dispatcher, where about 160
# band nets cross instead of about 700 at the middle.
set width  [expr {[[$queue getMaster] getWidth] / double($dbu)}]
set height [expr {[[$queue getMaster] getHeight] / double($dbu)}]
set queue_x [expr {$staging_west(2) - 2 * $macro_halo - $width}]
set queue_x [expr {$core_lx + floor(($queue_x - $core_lx) / $site_width) * $site_width}]
set y [expr {floor(($core_uy - $macro_halo - $height) / $pin_pitch) * $pin_pitch}]
place_macro -macro_name [$queue getName] -location [list $queue_x $y] -orientation R0

# ------------------------------------------------------------------- taps ----

# Rows are cut around every macro, slices included, and each row segment
# ends on a tap, so the rows beside the band macros are tapped too.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# The channels are left to routing. With cells in them, repair buffers
# landed halfway up a channel, and their nets then had to leave the channel
# sideways across a slice, where the top has no horizontal layer. Their
# rows and taps are removed.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y >= round($slice_y * $dbu) && $y < round($slice_top * $dbu)} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= round($slice_y * $dbu) && $y < round($slice_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}
puts "floorplan: channel rows cleared, $removed taps removed"

# -------------------------------------------------------- reserved tracks ----

# Every fourth M7 track is the cluster mesh's. A routing obstruction of one
# track width covers each over the die height, and the list of centres goes
# to the rule report.
set m7       [[$db getTech] findLayer M7]
set die      [$block getDieArea]
set half     [expr {[$m7 getWidth] / 2}]
set step     [expr {4 * $m7_pitch}]
set first    [expr {$m7_offset + $m7_reserved * $m7_pitch}]
set out      [open $build/reserved_m7.txt w]
puts $out "# Reserved M7 track centres, x in um, each spanning the die height"
for {set x $first} {$x * $dbu < [$die xMax]} {set x [expr {$x + $step}]} {
  set centre_x [expr {round($x * $dbu)}]
  odb::dbObstruction_create $block $m7 [expr {$centre_x - $half}] [$die yMin] [expr {$centre_x + $half}] [$die yMax]
  puts $out [format %.3f $x]
}
close $out

# ------------------------------------------------------------------- pins ----

source flow/$design/pins.tcl

# ------------------------------------------------------------------- scan ----

source flow/scan_swap.tcl
source flow/$design/scan_slices.tcl

# ------------------------------------------------------------------ bands ----

# Each unit's part of a band is an inclusive region on its register names,
# matched without the netlist's escapes, and its logic joins it below. The
# regions give the report of each unit's area against its part of the band;
# global placement lifts them before it runs (global_place.tcl says why).
set north_low  [expr {$slice_top + $slice_halo}]
set south_high [expr {$slice_y - $slice_halo}]
set apb_east   [expr {$core_lx + 48.0}]
set middle     60.0
set reduction  36.0

proc make_region {name boxes patterns} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: region $name holds $count cells"
}

make_region apb \
  [list [list $core_lx $north_low $apb_east $core_uy]] \
  {u_apb.* u_status.*}
make_region dispatch \
  [list [list [expr {$centre - $middle}] $north_low [expr {$queue_x - $macro_halo}] $core_uy]] \
  {u_dispatch.* u_issue.* u_scoreboard.*}
make_region load_staging \
  [list [list $apb_east $north_low [expr {$centre - $middle}] $core_uy] \
        [list [expr {$centre + $middle}] $north_low $core_ux $core_uy]] \
  {u_load_staging.*}
make_region reduction \
  [list [list [expr {$centre - $reduction}] $core_ly [expr {$centre + $reduction}] $south_high]] \
  {u_reduce.* u_store_control.*}
for {set index 0} {$index < 4} {incr index} {
  lassign $slice_column($index) west east
  if {$index == 1} { set east [expr {$centre - $reduction}] }
  if {$index == 2} { set west [expr {$centre + $reduction}] }
  make_region store$index \
    [list [list $west $core_ly $east $south_high]] \
    [list "g_store\\\[$index\\\].u_store_buffer.*"]
}

# Unnamed logic joins the unit with which it shares the most nets, over a
# few passes outward from the registers. Clock, reset and other wide nets
# are left out, as they tie every unit together.
set members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict set members [$inst getName] $group
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $members [$inst getName]]} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 24} continue
      foreach pin $pins {
        set name [[$pin getInst] getName]
        if {[dict exists $members $name]} {
          dict incr votes [dict get $members $name]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend joined $inst $best
    }
  }
  foreach {inst group} $joined {
    $group addInst $inst
    dict set members [$inst getName] $group
  }
}

set free 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock] && [$inst getGroup] eq "NULL"} {
    incr free
  }
}
foreach group [$block getGroups] {
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    if {[$master getName] in $::kit_dense_masters} {
      set width [expr {$width + 2 * $site_width}]
    }
    set area [expr {$area + $width * $row_height}]
  }
  set space 0.0
  foreach box [[$group getRegion] getBoundaries] {
    set space [expr {$space + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  puts [format "floorplan: %-13s %5d cells, %7.1f um2 padded in %7.1f um2 (%.0f%%)" \
    [$group getName] [llength [$group getInsts]] $area $space [expr {100.0 * $area / $space}]]
}
puts "floorplan: $free cells left to the placer"

# ------------------------------------------------------------------- grid ----

source flow/$design/pdn.tcl

write_db $build/2_floorplan.odb
