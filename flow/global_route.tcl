# ---------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on its parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_routed_stage 10_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
free_scan_enable

proc route_incremental {} {
    global_route -start_incremental
    detailed_placement -max_displacement $::legal_displacement
    global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/route_congestion_repair.rpt
}

# ===========================================================================
# Global route
# ===========================================================================
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeStringBegin
global_route \
    -congestion_iterations  $route_congestion_iterations \
    -congestion_report_file $report_dir/route_congestion.rpt \
    -allow_congestion \
    -verbose
set routing_log [utl::teeStringEnd]
if {![regexp {Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routing_log -> usage overflow]} {
    utl::error FLW 50 "no congestion summary in the global route log"
}
if {$overflow > $route_overflow_limit} {
    utl::error FLW 51 "global route left $overflow overflow, limit $route_overflow_limit; see $report_dir/route_congestion.rpt"
}
set summary [open $report_dir/route_summary.rpt w]
report_summary_line $summary "global route usage (%)" $usage %10.2f
report_summary_line $summary "global route overflow" $overflow %10d

# ===========================================================================
# Repair on global route parasitics
# ===========================================================================
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

repair_design -slew_margin $repair_margin -cap_margin $repair_margin
route_incremental

if {$route_timing_repair} {
    estimate_parasitics -global_routing
    if {$setup_repair} {
        repair_timing -setup -setup_margin $setup_margin -max_utilization $cts_max_utilization -verbose
    }
    repair_hold_all_modes
    route_incremental
}
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 11_global_route
close $summary
