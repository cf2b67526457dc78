# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database with extracted parasitics
# ---------------------------------------------------------------------------
# Global-route estimates and extracted parasitics differ by some ps, so the last setup and hold
# misses are repaired here on the routed block. Only new and resized cells move; the nets whose
# pins changed or moved lose their wires and are routed again. Without a miss the stage copies the
# routed database unchanged.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_routed_stage 12_route
free_scan_enable

set block [ord::get_db_block]
set summary [open $report_dir/eco_summary.rpt w]

proc extract_and_read {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::report_dir/$name.spef
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $::report_dir/$name.spef
    }
}

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_summary_line $::summary "$label setup WNS (ps)" $setup
    report_summary_line $::summary "$label hold WNS (ps)"  $hold
    return [list $setup $hold]
}

define_process_corner -ext_model_index 0 X
extract_and_read eco_before
lassign [report_slack "before ECO"] setup hold
if {$setup >= 0.0 && $hold >= 0.0} {
    utl::info FLW 80 "no setup or hold miss on the routed block; database unchanged"
    close $summary
    save_stage 13_eco
    return
}

# ===========================================================================
# Repair with new and resized cells only
# ===========================================================================
# Cells as they stand: name to master and location.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$setup < 0.0} {
    repair_timing -setup -setup_margin 0 -max_utilization $cts_max_utilization -verbose
}
repair_hold_all_modes

# Cells that stood before and kept their master are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $legal_displacement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets on new, resized or moved cells lose their wires.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
report_summary_line $summary "nets routed again" [dict size $touched] %10d
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect

extract_and_read eco_after
report_slack "after ECO"
close $summary
save_stage 13_eco
