# -----------------------------------------------------------------------------
# flip_bank.tcl : deliberately bad slice with one bank facing the edge
# -----------------------------------------------------------------------------

# Input for check-floorplan-bad, which must fail on it
read_db $::env(DATABASE)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "flip_bank: [$inst getName] turned to R0"
    break
  }
}
write_db $::env(BAD)
