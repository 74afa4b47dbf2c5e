# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed or routed database
# -----------------------------------------------------------------------------

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
