# -----------------------------------------------------------------------------
# netlists.tcl : physical and logical netlists of a final database
# -----------------------------------------------------------------------------

source flow/load.tcl

set block  [ord::get_db_block]
set output $::env(OUTPUT)
file mkdir $output

# --------------------------------------------------------------- physical ----

# Every cell with its supply pins, for LVS
write_verilog -include_pwr_gnd $output/${design}_physical.v

# ---------------------------------------------------------------- logical ----

# Fill, tap and decap cells are taken out of this session's copy of the
# design only. The database is not written back.
set removed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ENDCAP} || [string match DECAP* [$master getName]]} {
    dict incr removed [$master getName]
    odb::dbInst_destroy $inst
  }
}
write_verilog $output/${design}_logical.v

dict for {master count} $removed {
  puts [format "netlists: %-24s %8d left out of the logical netlist" $master $count]
}
