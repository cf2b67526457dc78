# ---------------------------------------------------------------------------
# write_estimate.tcl  Netlist and global-route parasitic estimate of a routed-stage checkpoint
# ---------------------------------------------------------------------------
# CHECK_DATABASE (from 11_global_route on), CHECK_NETLIST and CHECK_SPEF, which OpenROAD writes as
# one file a corner (_slow, _fast). scripts/power_ratios reads them with --spef, so that stages
# before detailed routing can be compared window by window. Run from the repository root.
source flow/common.tcl
source flow/backend.tcl
set ::clock_tree_built 1
load_libraries
read_db $::env(CHECK_DATABASE)
time_open_gates
read_constraints constraints/flow.sdc
load_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
write_verilog $::env(CHECK_NETLIST)
estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)
