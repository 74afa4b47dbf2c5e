# -----------------------------------------------------------------------------
# vt_all_slvt.tcl : bad input of the Vt-mix check, every cell turned to SLVT
# -----------------------------------------------------------------------------
#
# Reads DATABASE, gives every RVT and LVT standard cell other than taps, fill
# and decaps its SLVT twin of the same footprint, and writes the copy to BAD. The database given is not
# changed.

read_db $::env(DATABASE)

set db      [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    puts "vt all slvt: no SLVT twin of $name"
    exit 1
  }
  $inst swapMaster $twin
  incr swapped
}
if {$swapped == 0} {
  puts "vt all slvt: no RVT or LVT cell in $::env(DATABASE)"
  exit 1
}
write_db $::env(BAD)
puts "vt all slvt: $swapped cells of $::env(DATABASE) turned to SLVT in $::env(BAD)"
