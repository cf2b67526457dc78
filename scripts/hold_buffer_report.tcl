# ---------------------------------------------------------------------------
# hold_buffer_report.tcl  Hold buffers by class, and the clock arrival difference that each repairs
# ---------------------------------------------------------------------------
# Reads the final database (HOLD_DATABASE) with its extraction (HOLD_SPEF) and writes HOLD_REPORT
# and HOLD_CLASSES, one line a buffer (instance and class), which scripts/power_ratios reads with
# --hold-classes to give each class its power in each window. A hold buffer is one that the
# flow's repairs insert: hold* from repair_timing at the tree stage and at global route, eco_hold_*
# from the ECO stage. A chain of them runs from the first cell ahead of it that is not a hold
# buffer to the pins behind it. Each chain takes the worst hold path at FF through its first load
# pin, with scan_en free and test_mode 0 as in the flow, and is classed, first class that fits:
#   input ports    the path starts at an input port
#   scan paths     the load pin is a scan input (SI)
#   macro pins     the path starts or ends at a macro
#   between units  the start and end registers lie in different units, by instance name
#   rest           paths inside one unit
# The arrival difference is the capture register's clock arrival less the launch register's, at FF,
# midway between early and late. For an input port, the launch is the port's budget reference, the
# mean clock arrival over the port registers that [mean_clock_arrival clk] gives.

source [file join [file dirname [info script]] ../flow/common.tcl]
source [file join [file dirname [info script]] ../flow/backend.tcl]

foreach variable {HOLD_DATABASE HOLD_REPORT HOLD_CLASSES} {
    if {![info exists ::env($variable)]} {
        utl::error FLW 130 "$variable is not set"
    }
}
# Without HOLD_SPEF, as at the tree stage, the placement estimate stands in for the extraction.
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
foreach file [concat $::env(HOLD_DATABASE) $spef] {
    if {![file exists $file]} {
        utl::error FLW 131 "$file not found"
    }
}
set ::clock_tree_built 1
# clk and hclk have no common period, and every path search says so.
suppress_message STA 1010
load_libraries
read_db $::env(HOLD_DATABASE)
time_open_gates
read_constraints constraints/flow.sdc
load_parasitics
if {$spef ne ""} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set spef "placement estimate"
}
set_propagated_clock [all_clocks]
free_scan_enable

set block [ord::get_db_block]
proc is_hold_buffer {inst} {
    return [regexp {^(hold[0-9]+|eco_hold_.*)$} [$inst getName]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set unit_prefixes {
    queue.control. error_control queue. queue fetch_buffer. fetch_buffer decoder. decoder
    op_store. op_store lookup. tag_lookup register_port. register_bist bist. register_bist
}
proc unit_of {name} {
    foreach {prefix unit} $::unit_prefixes {
        if {[string first $prefix $name] == 0} {
            return $unit
        }
    }
    return top_level
}

# An output port as endpoint has no instance
proc is_macro {name} {
    if {$name eq ""} {
        return 0
    }
    return [[[sta::sta_to_db_inst [sta::find_instance $name]] getMaster] isBlock]
}

proc instance_of_pin {name} {
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc clock_pin_arrival {inst_name} {
    foreach pin_name {CLK clk rclk wclk} {
        set pin [sta::find_pin "$inst_name/$pin_name"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times clk fast]} {
            return [expr {[dict get $times clk fast] * 1e12}]
        }
    }
    return ""
}

# Chain heads: hold buffers whose input is not driven by another hold buffer
set chains {}
set members [dict create]
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    set driver [driver_iterm [[$inst findITerm A] getNet]]
    if {$driver ne "" && [is_hold_buffer [$driver getInst]]} continue
    # Walk down through the chain to its load pins
    set chain {}
    set loads {}
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set buffer [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend chain $buffer
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold_buffer [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [[[$buffer findITerm Y] getNet] getBTerms] {
            lappend loads [$bterm getName]
        }
    }
    lappend chains [list $chain $loads]
}
if {[llength $chains] == 0} {
    utl::error FLW 132 "no hold buffer (hold*, eco_hold_*) in $::env(HOLD_DATABASE)"
}

# Reference of the port budgets
set port_reference [expr {[mean_clock_arrival clk fast] * 1.0}]

set classes {"input ports" "scan paths" "macro pins" "between units" "rest"}
set counts [dict create]
set differences [dict create]
set unpathed 0
set lines {}
foreach entry $chains {
    lassign $entry chain loads
    set load [lindex $loads 0]
    set class ""
    set difference ""
    if {$load eq ""} {
        set class rest
        incr unpathed
    } else {
        set paths [find_timing_paths -through [get_pins [string map {\\ ""} $load]] -path_delay min -corner fast \
                       -group_path_count 1]
        if {[llength $paths] == 0} {
            set class rest
            if {$unpathed < 5} {
                utl::warn FLW 133 "no hold path through $load"
            }
            incr unpathed
        } else {
            set path [lindex $paths 0]
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
            set start_is_port [expr {[string first / $start] < 0}]
            set start_inst [instance_of_pin $start]
            set end_inst   [instance_of_pin $end]
            set capture [clock_pin_arrival $end_inst]
            if {$start_is_port} {
                set class "input ports"
                set launch $port_reference
            } else {
                set launch [clock_pin_arrival $start_inst]
                if {[string match */SI $end]} {
                    set class "scan paths"
                } elseif {[is_macro $start_inst] || [is_macro $end_inst]} {
                    set class "macro pins"
                } elseif {[unit_of $start_inst] ne [unit_of $end_inst]} {
                    set class "between units"
                } else {
                    set class rest
                }
            }
            if {$capture ne "" && $launch ne ""} {
                set difference [expr {$capture - $launch}]
                dict lappend differences $class $difference
            }
        }
    }
    dict incr counts $class [llength $chain]
    foreach buffer $chain {
        lappend lines "[$buffer getName] [string map {" " _} $class]"
    }
}

set channel [open $::env(HOLD_CLASSES) w]
puts $channel "# Generated by scripts/hold_buffer_report.tcl from $::env(HOLD_DATABASE): hold buffer and class"
puts $channel [join $lines \n]
close $channel

set report [open $::env(HOLD_REPORT) w]
puts $report "Database    $::env(HOLD_DATABASE)"
puts $report "Parasitics  $spef"
puts $report [format "Chains %d, buffers %d, chains without a timed path %d" [llength $chains] [llength $lines] $unpathed]
puts $report [format "Port budget reference at FF: %.1f ps" $port_reference]
puts $report ""
puts $report "Capture less launch clock arrival at FF (ps), over the chains of each class:"
puts $report [format "%-14s %8s %8s %8s %8s %8s" class buffers chains min mean max]
foreach class $classes {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set values [expr {[dict exists $differences $class] ? [lsort -real [dict get $differences $class]] : {}}]
    if {[llength $values] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $report [format "%-14s %8d %8d %8.1f %8.1f %8.1f" $class $count [llength $values] [lindex $values 0] $mean [lindex $values end]]
    } else {
        puts $report [format "%-14s %8d %8d %8s %8s %8s" $class $count 0 - - -]
    }
}
close $report
puts [exec cat $::env(HOLD_REPORT)]
