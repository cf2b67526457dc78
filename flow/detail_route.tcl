# ---------------------------------------------------------------------------
# detail_route.tcl  Detailed routing, antennas and fill
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_routed_stage 11_global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set summary [open $report_dir/route_summary.rpt a]

# ===========================================================================
# Detailed route
# ===========================================================================
# The router keeps to the layers that set_routing_layers gave above, M7 at most for signals. It
# writes its violations by type and place after every pass (route_drc.rpt-N.rpt), so that a run
# that converges slowly shows where.
detailed_route \
    -output_drc        $report_dir/route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter   $route_end_iteration \
    -verbose           1

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
report_summary_line $summary "detailed route violations" $violations %10d
close $summary
save_stage 12_detail_route
