# ---------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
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

# ===========================================================================
# Detailed route
# ===========================================================================
# The router keeps to the layers that set_routing_layers gave above, M7 at most for signals.
detailed_route \
    -output_drc        $report_dir/route_drc.rpt \
    -droute_end_iter   $route_end_iteration \
    -verbose           1

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
report_summary_line $summary "detailed route violations" $violations %10d
write_db $build_dir/12_detail_route.odb

# ===========================================================================
# Antennas
# ===========================================================================
# The kit's technology LEF has no antenna rules, so the check can only confirm that nothing is flagged.
utl::teeStringBegin
check_antennas -report_file $report_dir/route_antennas.rpt
set antenna_log [utl::teeStringEnd]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
report_summary_line $summary "antenna violations (nets)" $antenna_nets %10d

# ===========================================================================
# Fill
# ===========================================================================
# Plain fillers only: they carry no metal but the rails, so they cannot touch a routed wire.
filler_placement $filler_cells
check_placement -verbose
global_connect

close $summary
save_stage 12_route
write_def $build_dir/12_route.def
