# -----------------------------------------------------------------------------
# corner_timing.tcl : vpu slack at one corner
# -----------------------------------------------------------------------------

source flow/load.tcl
source flow/$design/setup.tcl

set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -$::env(PARASITICS)

# ---------------------------------------------------------------- summary ----

set corner [lindex [concat $corners ss] 0]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set out [open $::env(REPORT) w]
puts $out [format "%-6s %-12s %10s %12s" corner check "wns (ps)" "tns (ps)"]
puts $out [format "%-6s %-12s %10.1f %12.1f" $corner setup $setup_wns $setup_tns]
puts $out [format "%-6s %-12s %10.1f %12.1f" $corner hold $hold_wns $hold_tns]
close $out

# ------------------------------------------------------------ worst paths ----

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end >> $::env(REPORT)
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $::env(REPORT)
