# ---------------------------------------------------------------------------
# clock_tree_report.tcl  Clock network by level: cells, wire, estimated power and insertion delay
# ---------------------------------------------------------------------------
# Reads a database from the tree stage on (TREE_DATABASE), with its extraction (TREE_SPEF) once
# routed, else the placement estimate, and writes TREE_REPORT. The span of a level is the sum of
# its cells' output nets' half-perimeters. The clk network is split as in
# scripts/power_ratios: the root trunk ahead of the unit gates, the unit gates, the unit trunks
# between a unit gate and its bank gates, the balance chains (delaybuf_*) above the bank gates,
# the free-running trunk (clk buffers that lead to no unit gate), the bank gates and the leaves
# below them. Power is OpenSTA's at TT with the clock's own activity on every clock net, so it
# takes every gate as open: above the bank gates that is what the three windows have, since the
# unit gates of the lookup, op store, queue and fetch buffer stay open in each of them. Below the
# bank gates the figure is an upper bound; scripts/power_ratios gives the windows' activity.
# Insertion delay is the clock arrival at the registers' clock pins at SS, midway between early
# and late, by unit.

source [file join [file dirname [info script]] ../flow/common.tcl]
source [file join [file dirname [info script]] ../flow/backend.tcl]

foreach variable {TREE_DATABASE TREE_REPORT} {
    if {![info exists ::env($variable)]} {
        utl::error FLW 120 "$variable is not set"
    }
}
set database $::env(TREE_DATABASE)
set spef     [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]
foreach file [concat $database $spef] {
    if {![file exists $file]} {
        utl::error FLW 121 "$file not found"
    }
}

# The typical corner joins the flow's two for the power estimate.
set corners [dict merge $corners {typical TT}]
set ::clock_tree_built 1
load_libraries
read_db $database
time_open_gates
read_constraints constraints/flow.sdc
load_parasitics
set_propagated_clock [all_clocks]
free_scan_enable
if {$spef ne ""} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
    set parasitics "extraction $spef"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires at $clock_wire_layer"
}

set block [ord::get_db_block]

# ===========================================================================
# Levels
# ===========================================================================
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    set master [$inst getMaster]
    return [expr {![$master isSequential] && [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]}]
}

# Clock cells driven from a net through their clock input: buffers and the gates' CLK pins
proc clock_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {([is_clock_gate $inst] && $pin eq "CLK") || ([is_clock_buffer $inst] && $pin eq "A")} {
            lappend found $inst
        }
    }
    return $found
}

# Gates named as unit gates; those with no gate above them are the unit gates (bank gates of
# some units carry the same name ending).
set unit_gates [dict create]
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [string match $unit_gate_pattern [$inst getName]]} {
        dict set unit_gates [$inst getName] 1
    }
}
if {[dict size $unit_gates] == 0} {
    utl::error FLW 122 "no unit clock gate matches $unit_gate_pattern"
}

# Whether a buffer's fan-out reaches a unit gate through buffers only
set reach_memo [dict create]
proc leads_to_unit_gate {inst} {
    global reach_memo unit_gates
    set name [$inst getName]
    if {[dict exists $reach_memo $name]} {
        return [dict get $reach_memo $name]
    }
    dict set reach_memo $name 0
    set output [output_iterm $inst]
    set found 0
    if {$output ne "" && [$output getNet] ne "NULL"} {
        foreach load [clock_loads [$output getNet]] {
            if {[dict exists $unit_gates [$load getName]] || (![is_clock_gate $load] && [leads_to_unit_gate $load])} {
                set found 1
            }
        }
    }
    dict set reach_memo $name $found
    return $found
}

set levels {"root trunk" "unit gates" "unit trunks" "balance chains" "free-running trunk" "bank gates" "leaves"
            "hclk network"}
set above_bank {"root trunk" "unit gates" "unit trunks" "balance chains" "free-running trunk"}
set level_of [dict create]
set level_cells [dict create]
set frontier {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 123 "clock port $port not found or not connected"
    }
    lappend frontier [list [$bterm getNet] [expr {$port eq "clk" ? "root" : "hclk"}]]
}
while {[llength $frontier] > 0} {
    lassign [lindex $frontier end] net state
    set frontier [lrange $frontier 0 end-1]
    foreach inst [clock_loads $net] {
        set name [$inst getName]
        if {[dict exists $level_of $name]} continue
        if {$state eq "hclk"} {
            set level "hclk network"; set below hclk
        } elseif {[is_clock_gate $inst]} {
            if {$state eq "root" && [dict exists $unit_gates $name]} {
                set level "unit gates"; set below unit
            } else {
                set level "bank gates"; set below bank
            }
        } elseif {$state eq "bank"} {
            set level leaves; set below bank
        } elseif {[string match delaybuf_* $name]} {
            set level "balance chains"; set below $state
        } elseif {$state eq "unit"} {
            set level "unit trunks"; set below unit
        } elseif {[leads_to_unit_gate $inst]} {
            set level "root trunk"; set below root
        } else {
            set level "free-running trunk"; set below root
        }
        dict set level_of $name $level
        dict lappend level_cells $level $inst
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] $below]
        }
    }
}

if {![dict exists $level_cells "unit gates"]} {
    utl::error FLW 124 "no clock gate named $unit_gate_pattern sits on the clk trunk"
}

# ===========================================================================
# Figures by level
# ===========================================================================
proc net_length {net} {
    # Half the perimeter of its pins' box, routed or not, so that stages compare
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x; lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]; lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set scene [sta::find_scene typical]
set report [open $::env(TREE_REPORT) w]
puts $report "Database    $database"
puts $report "Parasitics  $parasitics"
puts $report "Power       OpenSTA at TT, clock activity on every clock net (every gate open)"
puts $report ""
puts $report [format "%-20s %6s %10s %10s  %s" level cells "span um" "power mW" "cells by master"]
set totals [dict create]
foreach level [concat $levels [list "above bank gates"]] {
    set members [expr {$level eq "above bank gates" ? $above_bank : [list $level]}]
    set count 0; set wire 0.0; set power 0.0; set masters [dict create]
    foreach member $members {
        if {![dict exists $level_cells $member]} continue
        foreach inst [dict get $level_cells $member] {
            incr count
            dict incr masters [[$inst getMaster] getName]
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set wire [expr {$wire + [net_length [$output getNet]]}]
            }
            set power [expr {$power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
        }
    }
    set listing {}
    if {$level ne "above bank gates"} {
        dict for {master number} $masters {
            lappend listing "$master $number"
        }
    }
    puts $report [format "%-20s %6d %10.0f %10.3f  %s" $level $count $wire [expr {$power * 1e3}] [join $listing ", "]]
    dict set totals $level $power
}

# ===========================================================================
# Insertion delay by unit, and clock slew
# ===========================================================================
set unit_prefixes {
    queue.control. error_control queue. queue fetch_buffer. fetch_buffer decoder. decoder
    op_store. op_store lookup. tag_lookup register_port. register_bist bist. register_bist
}
set latencies [::clock_arrival::latencies]
set arrivals [dict create]
dict for {pin times} [dict get $latencies clk] {
    if {![dict exists $times slow]} continue
    set name [get_full_name $pin]
    set unit top_level
    foreach {prefix candidate} $unit_prefixes {
        if {[string first $prefix $name] == 0} {
            set unit $candidate
            break
        }
    }
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set unit macros
    }
    dict lappend arrivals $unit [expr {[dict get $times slow] * 1e12}]
}
puts $report ""
puts $report "clk insertion delay at SS by unit (ps), registers and macro clock pins:"
puts $report [format "%-14s %6s %8s %8s %8s %8s" unit pins min median max spread]
set medians {}
set all {}
dict for {unit values} $arrivals {
    set values [lsort -real $values]
    set median [lindex $values [expr {[llength $values] / 2}]]
    if {$unit ne "macros"} {
        lappend medians $median
    }
    set all [concat $all $values]
    puts $report [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $unit [llength $values] [lindex $values 0] $median \
                      [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
set all [lsort -real $all]
puts $report [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" all [llength $all] [lindex $all 0] \
                  [lindex $all [expr {[llength $all] / 2}]] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
set medians [lsort -real $medians]
puts $report [format "Skew between the units' medians at SS: %.1f ps" [expr {[lindex $medians end] - [lindex $medians 0]}]]

set worst_slew 0.0
set worst_pin ""
foreach level $levels {
    if {![dict exists $level_cells $level]} continue
    foreach inst [dict get $level_cells $level] {
        set output [output_iterm $inst]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} continue
            foreach edge {rise fall} {
                set slew [expr {[get_property $pin slew_max_$edge] * 1.0}]
                if {$slew > $worst_slew} {
                    set worst_slew $slew
                    set worst_pin [get_full_name $pin]
                }
            }
        }
    }
}
puts $report [format "Worst clock slew, all corners: %.1f ps at %s" $worst_slew $worst_pin]
close $report
puts [exec cat $::env(TREE_REPORT)]
