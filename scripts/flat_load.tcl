# -----------------------------------------------------------------------------
# flat_load.tcl : vpu and its four slices, flat, one corner
# -----------------------------------------------------------------------------

set corner  $::env(CORNER)
set mode    $::env(MODE)
set sdc     $::env(SDC)
set kit     $::env(KIT)
set build   $::env(BUILD)
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}
set session "$corner $mode"

# Verdict on a failed step
proc fail {message} {
  puts "$::check: FAIL $::session, $message"
  exit 1
}

proc need_file {file} {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# OpenSTA only warns about a missing object or a skipped line. Such a
# warning fails the check, unless the caller sorts the warnings itself.
proc quiet_step {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $script 0]: $message"
  }
  return [regexp -all -line -inline {^Warning.*$} $log]
}

proc clean_step {script} {
  set warnings [quiet_step $script]
  if {[llength $warnings]} {
    fail "[lindex $script 0]: [llength $warnings] warning(s), first: [lindex $warnings 0]"
  }
}

# ----------------------------------------------------------------- inputs ----

# Netlists and parasitics
set slice_netlist $::env(SLICE_NETLIST)
set top_netlist   $::env(TOP_NETLIST)
set slice_spef    $::env(SLICE_SPEF)
set top_spef      $::env(TOP_SPEF)
set with_spef     [expr {$::env(NO_SPEF) eq ""}]

need_file $slice_netlist
need_file $top_netlist
need_file $sdc
if {$with_spef} {
  need_file $slice_spef
  need_file $top_spef
}

# ---------------------------------------------------------------- Liberty ----

# The kit's clock gates carry a falling arc with the condition
# "(ENA) + (!ENA * SE)". With scan_en held high that condition is constant,
# and OpenSTA then drops the unconditional rising arc, so nothing behind a
# gate is clocked in shift. A copy without that condition is read instead.
suppress_msg 1212
set suffix [string toupper $corner]
set copies $build/lib_${corner}_$mode
file mkdir $copies
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set files [glob -nocomplain $kit/lib/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib]
    if {[llength $files] != 1} {
      fail "no single $group $vt $suffix library under $kit/lib"
    }
    set file [lindex $files 0]
    if {$group eq "SEQ"} {
      set in [open $file]
      set text [read $in]
      close $in
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        fail "no clock gate condition to remove in $file"
      }
      set file $copies/[file tail $file]
      set out [open $file w]
      puts -nonewline $out $text
      close $out
    }
    clean_step [list read_liberty $file]
  }
}
# Bank and register file views
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  need_file $kit/lib/$macro.lib
  clean_step [list read_liberty $kit/lib/$macro.lib]
}

# ---------------------------------------------------------------- netlist ----

# The slice is read as a module, not as its timing view. Taps and fill have
# no Liberty and are the only black boxes allowed.
clean_step [list read_verilog $slice_netlist]
clean_step [list read_verilog $top_netlist]
foreach warning [quiet_step [list link_design vpu]] {
  if {![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $warning]} {
    fail "link_design: $warning"
  }
}

# Slice instances
foreach slice $slices {
  set instance [get_cells $slice]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "vpu_slice"} {
    fail "$slice is not an instance of vpu_slice"
  }
}

# ------------------------------------------------------------- parasitics ----

# Top SPEF, then the slice SPEF on each instance
if {$with_spef} {
  clean_step [list read_spef $top_spef]
  foreach slice $slices {
    clean_step [list read_spef -path $slice $slice_spef]
  }

  # Annotation report
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitic annotation report not understood: [string range [string trim $annotation] 0 200]"
  }

  # A driver left without parasitics counts only when its net has a load.
  # Unused input ports and the open outputs of clock tree dummy loads are
  # listed too, and no extraction writes a net for them.
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *pins:* $name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set object [get_ports -quiet $name]
      set net    [get_nets -quiet $name]
    } else {
      set object [get_pins -quiet $name]
      set net    [get_nets -quiet -of_objects $object]
    }
    if {[llength $object] != 1} {
      fail "parasitic annotation lists $name, which is not found"
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    set out [open $build/${corner}_${mode}_unannotated.txt w]
    puts $out [join $missing \n]
    close $out
    fail "[llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
  }
}

# ------------------------------------------------------------ constraints ----

# Propagated clocks
set ::clock_tree_built 1
clean_step [list source $sdc]

