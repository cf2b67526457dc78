# ---------------------------------------------------------------------------
# place_detail.tcl  Repair and detailed placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage 8_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
free_test_ports

# ===========================================================================
# Electrical repair
# ===========================================================================
# The scan chains added wires after global placement, so slew, capacitance and wire length are
# repaired once more on the placed netlist.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin

# ===========================================================================
# Setup repair
# ===========================================================================
# Ideal clocks still, so only setup is repaired here; hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# ===========================================================================
# Detailed placement
# ===========================================================================
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 9_place
