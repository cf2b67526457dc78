# ---------------------------------------------------------------------------
# report_place.tcl  Timing, area and congestion of the placed block
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage 9_place

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# ===========================================================================
# Timing
# ===========================================================================
# Ideal clocks before the tree: setup at the slow corner, hold at the fast corner.
set path_format [list -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]

report_checks -path_delay max -corner slow -group_path_count $report_path_count {*}$path_format \
    > $report_dir/place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count $report_path_count {*}$path_format \
    > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
check_setup -verbose > $report_dir/place_check_setup.rpt
set unconstrained 0
dict for {title items} [setup_findings -unconstrained_endpoints] {
    incr unconstrained [llength $items]
}

set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "%-32s %10.1f" "setup WNS slow (ps)"  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $summary [format "%-32s %10.1f" "setup TNS slow (ps)"  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $summary [format "%-32s %10.1f" "hold WNS fast (ps)"   [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $summary [format "%-32s %10.1f" "hold TNS fast (ps)"   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]
puts $summary [format "%-32s %10d"   "unconstrained endpoints" $unconstrained]

# ===========================================================================
# Area and cells
# ===========================================================================
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary [format "%-32s %10.1f" "core area (um2)"            $core_area]
puts $summary [format "%-32s %10.1f" "standard cells (um2)"       $cell_area]
puts $summary [format "%-32s %10.1f" "macros (um2)"               $macro_area]
puts $summary [format "%-32s %10.2f" "utilization (%)"            [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-32s %10d"   "standard cells, taps too"   $cells]
dict for {flavor count} $counts {
    puts $summary [format "%-32s %10.2f" "cells in flavour $flavor (%)" [expr {100.0 * $count / $cells}]]
}

# ===========================================================================
# Congestion
# ===========================================================================
# A global route estimate only, with few overflow passes: the database is not saved from here.
set_global_routing_layer_adjustment $signal_layers 0.25
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/place_congestion.rpt
set routing_log [utl::teeStringEnd]
if {[regexp {Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $routing_log \
        -> resource demand usage overflow_h overflow_v overflow]} {
    puts $summary [format "%-32s %10.2f" "global route usage (%)"   $usage]
    puts $summary [format "%-32s %10d"   "global route overflow"    $overflow]
} else {
    puts $summary "global route congestion report not found"
}
close $summary

# ===========================================================================
# Picture
# ===========================================================================
# Cells and macros only: the grid and the instance names would hide them.
save_image -width $image_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $report_dir/place.png
