# ---------------------------------------------------------------------------
# report_final.tcl  Timing, clocks, congestion and power of the routed block
# ---------------------------------------------------------------------------

# The block is opened as the ECO stages open it: extracted into final.spef, each corner reading
# the SPEF by itself, and the constraints read after it, so that the port budgets count from the
# register that sign-off chooses. Read before the parasitics, the constraints chose another
# reference register, and run 29's report gave hold at FF -2.6 ps where the ECO stage and
# sign-off gave +2.0 and +2.05 ps.
source [file join [file dirname [info script]] eco_common.tcl]
open_extracted_stage final $report_dir/final.spef 1

set block [ord::get_db_block]
set summary [open $report_dir/final_summary.rpt w]

# ===========================================================================
# Worst paths
# ===========================================================================
set path_format [list -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
foreach corner [dict keys $corners] {
    report_checks -path_delay max -corner $corner -group_path_count $report_path_count {*}$path_format \
        > $report_dir/final_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count $report_path_count {*}$path_format \
        > $report_dir/final_hold_$corner.rpt
    set scene [sta::find_scene $corner]
    report_summary_line $summary "setup WNS $corner (ps)" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    report_summary_line $summary "setup TNS $corner (ps)" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    report_summary_line $summary "hold WNS $corner (ps)"  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    report_summary_line $summary "hold TNS $corner (ps)"  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt

# ===========================================================================
# Clock trees
# ===========================================================================
foreach corner [dict keys $corners] {
    report_clock_skew -setup -corner $corner >  $report_dir/final_clock_$corner.rpt
    report_clock_skew -hold  -corner $corner >> $report_dir/final_clock_$corner.rpt
}

# Insertion delay over the registers' clock pins, macros included, midway between early and late
set latencies [::clock_arrival::latencies]
foreach clock $clock_ports {
    if {![dict exists $latencies $clock]} continue
    foreach corner [dict keys $corners] {
        set values {}
        dict for {pin times} [dict get $latencies $clock] {
            if {[dict exists $times $corner]} {
                lappend values [expr {[dict get $times $corner] * 1e12}]
            }
        }
        set values [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        report_summary_line $summary "$clock insertion min $corner (ps)"  [lindex $values 0]
        report_summary_line $summary "$clock insertion mean $corner (ps)" $mean
        report_summary_line $summary "$clock insertion max $corner (ps)"  [lindex $values end]
        report_summary_line $summary "$clock sink spread $corner (ps)"    [expr {[lindex $values end] - [lindex $values 0]}]
    }
}

# Bank gates by their banks: distance from each gate to the centre of its registers
set distances {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$sinks getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} continue
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$inst getLocation] x y
    lappend distances [microns [expr {abs($x - $center_x) + abs($y - $center_y)}]]
}
set distances [lsort -real $distances]
report_summary_line $summary "clock gates to their sinks, median (um)" [lindex $distances [expr {[llength $distances] / 2}]]

# ===========================================================================
# Routing
# ===========================================================================
# The router prints the signal wire length in its log (logs/12_detail_route.log); a dbWire's length
# does not reach Tcl as a number.
if {[file exists $report_dir/route_summary.rpt]} {
    set channel [open $report_dir/route_summary.rpt r]
    puts -nonewline $summary [read $channel]
    close $channel
}

# ===========================================================================
# Power
# ===========================================================================
# Vectorless, with the tool's default activity; the workload power comes from sign-off.
foreach corner [dict keys $corners] {
    report_power -corner $corner > $report_dir/final_power_$corner.rpt
}
close $summary

# ===========================================================================
# Picture
# ===========================================================================
save_image -width $image_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $report_dir/final.png
