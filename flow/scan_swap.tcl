# -----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its SDFH scan twin
# -----------------------------------------------------------------------------

# The kit's scan insertion does not run on ASAP7, so the swap is done on the
# database. DFFHQN and SDFH share D, CLK and QN, so only SE and SI are new.
# SE goes to scan_en here; SI is stitched after global placement.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    error "scan swap: [$inst getName] is a [$master getName], which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH"
