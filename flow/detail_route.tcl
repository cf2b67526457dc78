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
