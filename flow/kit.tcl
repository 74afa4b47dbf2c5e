# -----------------------------------------------------------------------------
# kit.tcl : run-time kit copy with the manufacturability rules
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set kit      build/kit

file mkdir $kit/lef $kit/lib

# ------------------------------------------------------------------ views ----

set lefs [list \
  asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x64.lef \
  fakeram7_256x32.lef \
  fakeregfile_128x64.lef \
  fakeregfile_64x64.lef]
foreach lef $lefs {
  file copy -force $platform/lef/$lef $kit/lef/$lef
}

# Liberty is unpacked because ABC reads no gzip. The kit also ships a 2025
# copy of one FF library whose cells repeat the 2021 one, so only the 2021
# and 2022 releases are taken.
foreach corner {SS TT FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*] {
      set name [file rootname [file tail $lib]]
      if {[file extension $lib] ne ".gz"} {
        file copy -force $lib $kit/lib/[file tail $lib]
        continue
      }
      exec gzip -dc $lib > $kit/lib/$name
    }
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  file copy -force $platform/lib/NLDM/$macro.lib $kit/lib/$macro.lib
}

# ------------------------------------------------------------ pin density ----

# Masters with five or more signal pins, scan flops
foreach lef $lefs {
  read_lef $kit/lef/$lef
}
set dense {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
    }
    set name [$master getName]
    if {$signals >= 5 || [string match SDFH* $name]} {
      lappend dense $name
    }
  }
}
set dense [lsort -unique $dense]

set out [open $kit/padding.tcl w]
puts $out "# Masters with five or more signal pins, found in the cell LEFs"
puts $out "set ::kit_dense_masters {"
foreach name $dense { puts $out "  $name" }
puts $out "}"
puts $out "set_placement_padding -masters \$::kit_dense_masters -left 1 -right 1"
close $out
puts "kit: [llength $dense] pin-dense masters padded"

# ----------------------------------------------------------------- tracks ----

# M6 runs east-west on a 64 nm pitch. Track 4k+3 of every group of four is
# left to the cluster mesh, so the kept tracks are three interleaved grids
# of four times the pitch. Offsets count from the die origin.
set pitch    0.064
set offset   0.016
set reserved 3
set out [open $kit/make_tracks.tcl w]
set source [open $platform/openRoad/make_tracks.tcl r]
foreach line [split [read $source] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^make_tracks M6 } $line]} {
    puts $out $line
    continue
  }
  for {set track 0} {$track < 4} {incr track} {
    if {$track == $reserved} continue
    set y [format %.3f [expr {$offset + $track * $pitch}]]
    puts $out "make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $y -y_pitch [format %.3f [expr {4 * $pitch}]]"
  }
}
close $source
close $out

set out [open $kit/reserved.tcl w]
puts $out "# Reserved M6 tracks lie at y = first + n * step from the die origin"
puts $out "set ::kit_m6_reserved_first [format %.3f [expr {$offset + $reserved * $pitch}]]"
puts $out "set ::kit_m6_reserved_step  [format %.3f [expr {4 * $pitch}]]"
puts $out "set ::kit_m6_width          0.032"
close $out

# ------------------------------------------------------------- parasitics ----

# The clock estimate follows M5, where the slice trunk runs, instead of the
# platform's averaged 51 ohm/um clock wire.
file copy -force $platform/setRC.tcl $kit/setRC.tcl
set out [open $kit/setRC.tcl a]
puts $out "set_wire_rc -clock -layer M5"
close $out
