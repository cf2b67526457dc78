# ---------------------------------------------------------------------------
# ci_checks.tcl  Constraint, macro and supply checks after global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set sdc_file $::env(SDC_FILE)
set mode     [file rootname [file tail $sdc_file]]
set failures {}
set lines    {}

proc record {item passed detail} {
    global failures lines
    lappend lines [format "%-6s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        lappend failures $item
    }
}

load_libraries
read_db $build_dir/8_scan_stitch.odb
time_open_gates
load_parasitics
set block [ord::get_db_block]

# ===========================================================================
# Constraints
# ===========================================================================
set failed [catch {read_constraints $sdc_file} message]
record "sdc read" [expr {!$failed}] [expr {$failed ? $message : "$sdc_file, no warning"}]

# OpenSTA passes no clock through a gate whose test enable is held at 1, so in shift mode the
# registers behind gates show as unclocked; there only the port constraints are judged.
if {$mode eq "func"} {
    set checks {-unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks}
} else {
    set checks {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
}
set findings [setup_findings $checks]
set summary {}
dict for {title items} $findings {
    lappend summary "[llength $items] of '$title' ([lrange $items 0 2])"
}
record "check_setup" [expr {[dict size $findings] == 0}] \
    [expr {[dict size $findings] == 0 ? "clean ($checks)" : [join $summary "; "]}]

# ===========================================================================
# Macros
# ===========================================================================
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set m4     [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4 getGridPatternY 0] track_origin track_count track_pitch
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
record "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros"

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin_box [$iterm getBBox]
        set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($center - $track_origin) % $track_pitch != 0} {
            incr off_track
        }
    }
    if {$off_track > 0} {
        lappend problems "$off_track pins off the M4 tracks"
    }
    record "macro legal" [expr {[llength $problems] == 0}] "$name [join $problems {, }]"
}

# ===========================================================================
# Supplies
# ===========================================================================
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
        }
    }
}
record "supply pins" [expr {$unconnected == 0}] "$unconnected supply pins off VDD and VSS"

# Cells are not yet legal here, so the grid is checked for the fixed cells and macros.
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    record "power grid $net" [expr {!$failed}] [expr {$failed ? $message : "connected"}]
}

# ===========================================================================
# Verdict
# ===========================================================================
set report [open $report_dir/ci_$mode.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
if {[llength $failures] > 0} {
    utl::error FLW 80 "$mode: [llength $failures] checks failed: [join [lsort -unique $failures] {, }]"
}
