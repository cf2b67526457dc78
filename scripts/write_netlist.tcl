# ---------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a flow checkpoint for simulation
# ---------------------------------------------------------------------------

read_db       $::env(CHECK_DATABASE)
write_verilog $::env(CHECK_NETLIST)
