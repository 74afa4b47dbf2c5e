# -----------------------------------------------------------------------------
# scan_slices.tcl : chains 0 to 15 through the slices' scan ports
# -----------------------------------------------------------------------------

# The RTL feeds scan_in[4s+k] to slice s and ties every scan_out low. Here
# each slice's scan_out[k] drives scan_out[4s+k], and the tie buffer left
# without a load is removed.
set block [ord::get_db_block]

for {set index 0} {$index < 4} {incr index} {
  set slice [$block findInst u_slice$index]
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $index + $bit}]
    set port  [$block findBTerm "scan_out\[$chain\]"]
    set tie   [$port getNet]
    $port disconnect
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }

    set net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $net
    [$slice findITerm "scan_out\[$bit\]"] connect $net
  }
}
puts "scan slices: chains 0 to 15 end on the slices' scan outputs"
