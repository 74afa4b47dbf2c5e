# -----------------------------------------------------------------------------
# scan_cut.tcl : database copy with one scan chain cut
# -----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Middle flop of the first chain in the chain file
set stream [open $::env(CHAINS) r]
set flops {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s+\d+ (\S+) [01]$} $line -> name]} {
    lappend flops $name
  } elseif {[regexp {^\d} $line] && [llength $flops] > 0} {
    break
  }
}
close $stream

set name [lindex $flops [expr {[llength $flops] / 2}]]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "scan cut: no instance $name"
}
[$inst findITerm SI] disconnect
puts "scan cut: SI of $name left open"

write_db $::env(BAD)
