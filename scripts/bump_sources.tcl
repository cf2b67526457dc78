# ---------------------------------------------------------------------------
# bump_sources.tcl  Bump feed points for the static IR analysis
# ---------------------------------------------------------------------------
# Prints the [power] sources of signoff/op_cache.toml. Each rail has bumps on a 50 um grid over
# the block, centred on it, with VSS offset from VDD by half a pitch in both directions. A bump lands on the nearest
# M9 strap of its rail, and its pad feeds that strap at three points over the pad's length.

set bump_pitch    50.0
set pad_length    16.0
set feed_layer    M9
set pad_points    {-7.0 0.0 7.0}
set rail_offsets  {VDD {0.0 0.0} VSS {25.0 25.0}}

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# ===========================================================================
# Straps by rail
# ===========================================================================
proc rail_straps {block net_name layer_name units} {
    set straps {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend straps [list \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {double([$box yMin]) / $units}] \
                [expr {double([$box yMax]) / $units}]]
        }
    }
    if {[llength $straps] == 0} {
        error "no $layer_name straps on $net_name"
    }
    return $straps
}

# ===========================================================================
# Bumps
# ===========================================================================
set lines {}
dict for {rail offset} $rail_offsets {
    lassign $offset offset_x offset_y
    set straps [rail_straps $block $rail $feed_layer $units]
    set columns [expr {int(floor($die_width / $bump_pitch)) + 1}]
    set rows    [expr {int(floor($die_height / $bump_pitch)) + 1}]
    set start_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0 + $offset_x}]
    set start_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0 + $offset_y}]
    set points {}
    set bumps 0
    for {set column 0} {$column < $columns} {incr column} {
        set bump_x [expr {$start_x + $column * $bump_pitch}]
        if {$bump_x > $die_width} continue
        for {set row 0} {$row < $rows} {incr row} {
            set bump_y [expr {$start_y + $row * $bump_pitch}]
            if {$bump_y > $die_height} continue
            set best ""
            foreach strap $straps {
                lassign $strap x low high
                if {$bump_y < $low || $bump_y > $high} continue
                if {$best eq "" || abs($x - $bump_x) < abs([lindex $best 0] - $bump_x)} {
                    set best $strap
                }
            }
            if {$best eq ""} {
                error "no $feed_layer strap of $rail under the bump at $bump_x $bump_y"
            }
            lassign $best x low high
            if {abs($x - $bump_x) > $pad_length / 2.0} {
                error "$rail bump at $bump_x $bump_y is [expr {abs($x - $bump_x)}] um from its strap"
            }
            foreach shift $pad_points {
                set y [expr {min(max($bump_y + $shift, $low), $high)}]
                lappend points [format {["%s", %.3f, %.3f]} $feed_layer $x $y]
            }
            incr bumps
        }
    }
    puts stderr "$rail: $bumps bumps, [llength $points] feed points"
    lappend lines "sources.$rail = \[[join $points {, }]\]"
}
puts [join $lines "\n"]
