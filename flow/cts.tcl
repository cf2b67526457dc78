# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, port budgets and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_stage 9_place

set_routing_layers -signal $signal_layers -clock $clock_layers
free_scan_enable
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

proc center {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ===========================================================================
# Unit gates at the root
# ===========================================================================
# The gates on the clk net itself are the unit gates. They stand in a row just inside the core below
# the clk pin, at the top of the clock spine, and stay there: each then sits one root buffer below
# the pin, and its enable, which comes from a register, has the rest of the cycle.
set clock_bterm [$block findBTerm clk]
set pin_box     [$clock_bterm getBBox]
set pin_x       [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_top    [[$block getCoreArea] yMax]
lassign $unit_gate_offset gate_pitch gate_depth

set unit_gates {}
foreach iterm [[$clock_bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [string match $unit_gate_pattern [$inst getName]]} {
        lappend unit_gates $inst
    }
}
set unit_gates [lsort -command instance_order $unit_gates]

# An ICGx1 drove the long wire from the pin to its unit's tree with 234 ps of slew (run 20)
set unit_gate_master [[ord::get_db] findMaster $unit_gate_cell]
set index 0
foreach gate $unit_gates {
    $gate swapMaster $unit_gate_master
    set x [expr {$pin_x + round(($index - ([llength $unit_gates] - 1) / 2.0) * [database_units $gate_pitch])}]
    set y [expr {$core_top - [database_units $gate_depth]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
}
utl::info FLW 41 "[llength $unit_gates] unit clock gates moved under the clk pin"

# Each unit gate's enable comes from its unit's awake register through one gate with the reset.
# The enable gate moves beside its unit gate. The awake register stays with its unit's logic: its
# D cone is long, its clock comes at the leaves, and after the scan swap its inverted output also
# feeds the unit's own logic (run 20: up to -419 ps on the awake inputs with the registers moved).
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return [$candidate getInst]
        }
    }
    return ""
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach gate $unit_gates {
    lassign [$gate getLocation] gate_x gate_y
    set enable_gate [driver_of [$gate findITerm ENA]]
    if {$enable_gate eq "" || [[$enable_gate getMaster] isSequential]} continue
    $enable_gate setLocation $gate_x [expr {$gate_y - $row_height}]
    incr moved
}
utl::info FLW 45 "$moved enable gates moved beside their unit gates"

# The reset term of each enable reaches the enable gate through the whole reset buffer tree, which
# ends with the leaves. The enable gates take a branch of their own from the tree's root net, so
# that the reset release still meets the unit gates' early clock.
# A net and the nets that feed its driving buffers, up to the net a gate or a port drives
proc upstream_nets {net} {
    set nets [list $net]
    while {1} {
        set driver [driver_of_net $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $nets
        }
        set net [[$driver findITerm A] getNet]
        lappend nets $net
    }
}

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set reset_pins {}
foreach gate $unit_gates {
    set enable_gate [driver_of [$gate findITerm ENA]]
    if {$enable_gate eq "" || [[$enable_gate getMaster] isSequential]} continue
    foreach iterm [$enable_gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set source [driver_of $iterm]
        if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} continue
        dict lappend reset_pins [lindex [upstream_nets [$iterm getNet]] end] $iterm
    }
}
set branch_master [[ord::get_db] findMaster $reset_branch_buffer]
set index 0
dict for {root iterms} $reset_pins {
    set buffer [odb::dbInst_create $block $branch_master unit_gate_reset_buffer_$index]
    set branch [odb::dbNet_create $block unit_gate_reset_$index]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    lassign [[lindex $unit_gates 0] getLocation] gate_x gate_y
    $buffer setLocation $gate_x [expr {$gate_y - 3 * $row_height}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 46 "[llength $iterms] enable gate inputs fed from [$root getName] through their own buffer"
    incr index
}

# The moved enable gates and reset branches leave long wires behind, on the awake registers'
# outputs among them, which also feed their units' logic (run 20: 565 ps of slew on the decoder's).
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legal_displacement
foreach gate $unit_gates {
    $gate setPlacementStatus FIRM
}

# ===========================================================================
# SRAM clock pins
# ===========================================================================
# The tree builder would put the macros on a tree of their own and clock them well before the
# registers. Their clock pins come off before the tree and go onto the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 42 "[llength $macro_clocks] macro clock pins taken off their nets"

# ===========================================================================
# Clock tree synthesis
# ===========================================================================
clock_tree_synthesis \
    -buf_list               $clock_buffers \
    -root_buf               $clock_root_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc rise_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk slow]} {
        return ""
    }
    return [expr {[dict get $times clk slow] * 1e12}]
}

# ===========================================================================
# Delay chains
# ===========================================================================
# The tree builder balances its branches with chains of delay buffers, judged from its own
# estimate before the clock nets are repaired. In run 20 that left the free-running branch and
# the queue 150 to 200 ps after the other units' registers. Each chain, from the root down, loses
# buffers at its end until the median of the registers below it is within half a buffer of the
# median of all registers.
proc registers_below {net} {
    set pins {}
    foreach net [clock_nets_below $net {BUF* ICG*}] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$master isSequential]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc median_arrival {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc delay_chains {block} {
    set chains {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input_net [[$inst findITerm A] getNet]
        set driver [driver_of_net $input_net]
        if {$driver ne "" && [string match delaybuf_* [$driver getName]] && [llength [input_loads $input_net]] == 1} continue
        set chain [list $inst]
        while {1} {
            set loads [input_loads [[output_of [lindex $chain end]] getNet]]
            if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} break
            lappend chain [[lindex $loads 0] getInst]
        }
        set head_arrival [rise_arrival "[$inst getName]/A"]
        if {$head_arrival eq ""} continue
        lappend chains [list $head_arrival $chain]
    }
    return [lsort -real -index 0 $chains]
}

# ===========================================================================
# Clock buffer sizes
# ===========================================================================
# The tree builder uses its one buffer everywhere, and most of them drive a few fF: in run 29 the
# buffers above the bank gates took 2.12 mW of the estimate at TT after the delay lines, over half
# of it their own internal power (run 33's record). Each of the tree's buffers on clk takes the
# smaller buffer, and goes back to the large one where its output slew at SS would pass the limit
# below. The later steps measure the tree as it is then.
proc output_slew {inst} {
    set worst 0.0
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || $pin eq "NULL"} continue
        foreach edge {rise fall} {
            set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
        }
    }
    return $worst
}

set large_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set small_master [[ord::get_db] findMaster $clock_small_buffer]
set resized {}
foreach net [clock_nets_below [[$block findBTerm clk] getNet] {BUF* CKINV* ICG*}] {
    set driver [driver_of_net $net]
    if {$driver eq "" || [$driver getMaster] ne $large_master} continue
    $driver swapMaster $small_master
    lappend resized $driver
}
estimate_parasitics -placement
worst_slack -max
set restored 0
foreach buffer $resized {
    if {[output_slew $buffer] > $clock_small_slew} {
        $buffer swapMaster $large_master
        incr restored
    }
}
estimate_parasitics -placement
report_worst_slack -max
utl::info FLW 95 "[expr {[llength $resized] - $restored}] of [llength $resized] clock buffers on clk take $clock_small_buffer, $restored keep [lindex $clock_buffers 0] for an output slew over $clock_small_slew ps"

set all_registers  [registers_below [[$block findBTerm clk] getNet]]
set register_median [median_arrival $all_registers]
set removed 0
foreach entry [delay_chains $block] {
    set chain [lindex $entry 1]
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set below [registers_below [[output_of $last] getNet]]
    set median [median_arrival $below]
    if {$median eq ""} continue
    set span [expr {[rise_arrival "[$last getName]/Y"] - [rise_arrival "[$first getName]/A"]}]
    set step [expr {$span / [llength $chain]}]
    set count [expr {int(floor(($median - $register_median) / $step + 0.5))}]
    set count [expr {min(max($count, 0), [llength $chain])}]
    utl::info FLW 47 [format "chain from %s: %d buffers, %d registers at %.0f ps against %.0f ps, %d removed" \
        [$first getName] [llength $chain] [llength $below] $median $register_median $count]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [lindex $chain end]
        set chain  [lrange $chain 0 end-1]
        set output [[output_of $buffer] getNet]
        set input  [[$buffer findITerm A] getNet]
        foreach load [input_loads $output] {
            $load disconnect
            $load connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    if {$count > 0} {
        estimate_parasitics -placement
        worst_slack -max
    }
}
utl::info FLW 48 "$removed delay buffers removed"
report_worst_slack -max

# ===========================================================================
# Delay lines in place of the balance chains
# ===========================================================================
# The chains left are strings of the tree's largest buffer, spread along their branch: in run 29
# 113 of them with 3,104 um of wire between them took 0.86 mW of the clock network's 2.42 mW
# estimate at TT (run 33's record). Each chain keeps its last buffer, which drives the branch, and
# its first when the two stand more than the line reach apart, to drive the wire between; the rest
# give way to a compact line of the smallest delay cell beside the first, as many as the chain's
# delay less the kept buffers' needs. The count is set from each line's measured error in a few
# passes, and each line keeps its best count.
proc chain_delay {chain} {
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    set from  [rise_arrival "[$first getName]/A"]
    set to    [rise_arrival "[$last getName]/Y"]
    if {$from eq "" || $to eq ""} {
        return ""
    }
    return [expr {$to - $from}]
}

# A line of count cells named after the chain, from a net to a pin, beside (x, y); returns its cells.
proc delay_line {name feed iterm count x y} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_delay_cell]
    set cells {}
    set net $feed
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $master delayline_${name}_$index]
        set output [odb::dbNet_create $block delaynet_line_${name}_$index]
        $output setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend cells $cell
        set net $output
    }
    $iterm connect $net
    return $cells
}

proc remove_line {cells feed iterm} {
    $iterm disconnect
    foreach cell $cells {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    $iterm connect $feed
}

set lines {}
set chain_buffers 0
foreach entry [delay_chains $block] {
    set chain [lindex $entry 1]
    set delay [chain_delay $chain]
    if {$delay eq "" || [llength $chain] < 2} continue
    incr chain_buffers [llength $chain]
    set first [lindex $chain 0]
    set last  [lindex $chain end]
    lassign [$first getLocation] first_x first_y
    lassign [$last getLocation] last_x last_y
    set keep_first [expr {[microns [expr {abs($last_x - $first_x) + abs($last_y - $first_y)}]] > $clock_line_reach}]
    set target [rise_arrival "[$last getName]/Y"]
    # The line stands beside the first buffer, or beside the last when the first drives the wire.
    set line_x [expr {$keep_first ? $last_x : $first_x}]
    set line_y [expr {$keep_first ? $last_y : $first_y}]
    set feed [[$first findITerm A] getNet]
    # Buffers between the kept ones go, their nets with them.
    set middle [lrange $chain [expr {$keep_first ? 1 : 0}] end-1]
    set target_pin [$last findITerm A]
    set line_feed [expr {$keep_first ? [[output_of $first] getNet] : $feed}]
    foreach buffer $middle {
        set output [[output_of $buffer] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    $target_pin connect $line_feed
    lappend lines [list [$last getName] $line_feed $target_pin $target $line_x $line_y [llength $chain] $delay]
}
utl::info FLW 91 "[llength $lines] balance chains of $chain_buffers buffers become delay lines of $clock_delay_cell"

# The cell's delay as a first guess, then each line's own measured delay a cell
estimate_parasitics -placement
worst_slack -max
set line_cells  [dict create]
set line_counts [dict create]
set line_best   [dict create]
set index 0
foreach line $lines {
    lassign $line name line_feed target_pin target x y
    set bare [rise_arrival "[[$target_pin getInst] getName]/Y"]
    set count [expr {max(0, int(round(($target - $bare) / $clock_delay_cell_guess)))}]
    dict set line_counts $index [list $count $bare]
    dict set line_cells $index [delay_line line$index $line_feed $target_pin $count $x $y]
    incr index
}
for {set pass 1} {$pass <= $clock_line_passes} {incr pass} {
    estimate_parasitics -placement
    worst_slack -max
    set worst 0.0
    set index 0
    foreach line $lines {
        lassign $line name line_feed target_pin target x y
        lassign [dict get $line_counts $index] count bare
        set measured [rise_arrival "[[$target_pin getInst] getName]/Y"]
        set error [expr {$measured - $target}]
        if {![dict exists $line_best $index] || abs($error) < abs([lindex [dict get $line_best $index] 1])} {
            dict set line_best $index [list $count $error]
        }
        set worst [expr {max($worst, abs($error))}]
        if {$pass < $clock_line_passes} {
            set each [expr {$count > 0 ? ($measured - $bare) / $count : $clock_delay_cell_guess}]
            set each [expr {$each > 1.0 ? $each : $clock_delay_cell_guess}]
            set new [expr {max(0, int(round(($target - $bare) / $each)))}]
            if {$new != $count} {
                remove_line [dict get $line_cells $index] $line_feed $target_pin
                dict set line_cells $index [delay_line line${index}_$pass $line_feed $target_pin $new $x $y]
                dict set line_counts $index [list $new $bare]
            }
        }
        incr index
    }
    utl::info FLW 92 [format "delay lines, pass %d: worst error %.1f ps against their chains" $pass $worst]
}
# Each line goes back to its best count.
set index 0
set line_total 0
foreach line $lines {
    lassign $line name line_feed target_pin target x y chain_length delay
    lassign [dict get $line_counts $index] count bare
    lassign [dict get $line_best $index] best error
    if {$best != $count} {
        remove_line [dict get $line_cells $index] $line_feed $target_pin
        dict set line_cells $index [delay_line line${index}_best $line_feed $target_pin $best $x $y]
    }
    incr line_total $best
    utl::info FLW 93 [format "chain ending at %s: %d buffers, %.0f ps, now %d cells, %+.1f ps" \
        $name $chain_length $delay $best $error]
    incr index
}
utl::info FLW 94 "$line_total delay cells in [llength $lines] lines"
estimate_parasitics -placement
report_worst_slack -max

# ===========================================================================
# Leaf buffers at their registers
# ===========================================================================
# The tree builder places its buffers by halving each tree's sink region. In run 22 a queue bank's
# 64 registers lay on both sides of a data macro, and the buffers that drove them stood 40 to 65 um
# away: up to 105 ps of clock slew at TT once routed, against 60 ps. Registers further than the
# leaf reach from the buffer that drives them get a buffer of their own at their centre, one for
# each group of them within the leaf span.
# A clock buffer clkbuf_NAME placed at (x, y), fed from a net, driving the pins given on a net
# clknet_NAME of its own
proc clock_buffer {master name feed iterms x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    set branch [odb::dbNet_create $block clknet_$name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_sinks_far {net driver_x driver_y} {
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
        lassign [center $iterm] x y
        if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $::clock_leaf_reach} {
            lappend far [list $iterm $x $y]
        }
    }
    return $far
}

# Groups of sinks within the leaf span of the sink furthest from the driver, then of the furthest
# one left, and so on.
proc sink_groups {sinks driver_x driver_y} {
    set span [database_units $::clock_leaf_span]
    set groups {}
    while {[llength $sinks] > 0} {
        set seed ""
        foreach sink $sinks {
            set distance [expr {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y)}]
            if {$seed eq "" || $distance > $seed_distance} {
                set seed $sink
                set seed_distance $distance
            }
        }
        set group {}
        set rest {}
        foreach sink $sinks {
            if {abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) <= $span} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        lappend groups $group
        set sinks $rest
    }
    return $groups
}

set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set leaf_buffers 0
set leaf_records {}
foreach net [$block getNets] {
    set driver [driver_of_net $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {![string match clkbuf_* [$driver getName]] && ![string match delaybuf_* [$driver getName]]} continue
    lassign [center [output_of $driver]] driver_x driver_y
    set far [clock_sinks_far $net $driver_x $driver_y]
    if {[llength $far] == 0} continue
    # Below a tree buffer the new buffer takes that buffer's place in the tree: it is fed from the
    # net that feeds the tree buffer, so that its registers keep their number of buffers from the
    # root. Fed from the tree buffer's own output in run 25, the queue's credit registers came 87 ps
    # after the port registers' mean at SS, against 58.8 ps. A delay chain's buffers keep their
    # registers, since the chain sets their delay.
    set feed $net
    if {[string match clkbuf_* [$driver getName]]} {
        set feed [[$driver findITerm A] getNet]
    }
    foreach group [sink_groups $far $driver_x $driver_y] {
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            set sum_x [expr {$sum_x + [lindex $sink 1]}]
            set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set iterms {}
        foreach sink $group {
            lappend iterms [lindex $sink 0]
        }
        set leaf [clock_buffer $leaf_master leaf_reach_$leaf_buffers $feed $iterms \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        lappend leaf_records [list $leaf $iterms]
        incr leaf_buffers
    }
}
utl::info FLW 49 "$leaf_buffers leaf buffers added beside registers further than $clock_leaf_reach um from their driver"

# ===========================================================================
# Port-register branches
# ===========================================================================
# Registers on port paths must lie within 5 % of the period of their mean clock arrival (the
# specification's port skew). The free-running tree has about 70 registers spread along the core's
# edges, and the tree builder put all its leaf-level buffers in the middle of the core. In run 25
# the queue's credit and redirect registers in the south-east corner hung on leaf buffers 119 and
# 134 um from the tree buffers that fed them, and came 75 to 87 ps after the port registers' mean
# at SS once routed. A leaf buffer whose group holds a port register and lies further than the
# branch reach from its feed is fed instead through repeaters, one each repeater pitch along the
# wire, from the one of its feed's upstream nets (up to the gate or port that heads its tree)
# whose measured arrival at the group comes closest to the registers' median less a lead. Short
# wires keep the placement estimate closer to the routed delay than the long unbuffered wire of run
# 25, which was estimated 50 ps early. The lead keeps what error is left on the side of input hold.
# In run 26 a candidate was dropped whenever a repeater fell on a macro, and the fence register of
# the west group kept a 72 um feed wire: 71 ps after the reference register at FF, -8 ps of hold.

# Instances of registers that a data port reaches through logic, or that reach an output.
proc port_register_names {} {
    set excluded {clk hclk test_mode scan_en rst_n}
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $excluded || [string match scan_in* $name]} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[string match scan_out* [get_full_name $port]]} continue
        lappend outputs $port
    }
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set names [dict create]
    set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to $outputs -startpoints_only -flat]]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        dict set names [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
    free_scan_enable
    return $names
}

# Timing names leave brackets bare, and the database escapes them.
proc timing_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Points along a Manhattan path from (x0, y0) to (x1, y1), at equal steps of at most the pitch,
# vertical leg first or horizontal leg first, less those that fall on a macro: the wire may cross
# a macro above its obstructions, and the next repeater then drives a longer stretch.
proc repeater_points {x0 y0 x1 y1 vertical_first} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {int(ceil(double($length) / [database_units $::clock_repeater_pitch])) - 1}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        if {$vertical_first} {
            set leg [expr {min($along, abs($y1 - $y0))}]
            set y [expr {$y0 + ($y1 >= $y0 ? $leg : -$leg)}]
            set x [expr {$x0 + ($x1 >= $x0 ? $along - $leg : $leg - $along)}]
        } else {
            set leg [expr {min($along, abs($x1 - $x0))}]
            set x [expr {$x0 + ($x1 >= $x0 ? $leg : -$leg)}]
            set y [expr {$y0 + ($y1 >= $y0 ? $along - $leg : $leg - $along)}]
        }
        set on_macro 0
        foreach box $::macro_boxes {
            lassign $box xl yl xh yh
            if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
                set on_macro 1
            }
        }
        if {!$on_macro} {
            lappend points [list $x $y]
        }
    }
    return $points
}

# Longest stretch of wire that one buffer of a branch drives (um)
proc longest_stretch {x0 y0 points x1 y1} {
    set longest 0
    set from [list $x0 $y0]
    foreach point [concat $points [list [list $x1 $y1]]] {
        set stretch [expr {abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1])}]
        set longest [expr {max($longest, $stretch)}]
        set from $point
    }
    return [microns $longest]
}

# Repeaters from a feed net to a leaf buffer's input; returns the repeaters made.
proc build_branch {leaf feed points name} {
    set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
    set input  [$leaf findITerm A]
    $input disconnect
    set repeaters {}
    set net $feed
    set index 0
    foreach point $points {
        set repeater [clock_buffer $master ${name}_$index $net {} {*}$point]
        lappend repeaters $repeater
        set net [[output_of $repeater] getNet]
        incr index
    }
    $input connect $net
    return $repeaters
}

proc remove_branch {leaf repeaters feed} {
    set input [$leaf findITerm A]
    $input disconnect
    foreach repeater $repeaters {
        set net [[output_of $repeater] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $net
    }
    $input connect $feed
}

# Mean arrival of a group on clk, or "" for a group of the fabric clock, whose few port registers
# lie close together
proc group_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set arrival [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$arrival eq ""} {
            return ""
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $iterms]}]
}

set macro_boxes {}
set halo [database_units $clock_repeater_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# The arrivals read below are those of the last search: each change to the tree or the case
# analysis is followed by one.
set port_registers [port_register_names]
utl::info FLW 52 "[dict size $port_registers] registers on port paths"
estimate_parasitics -placement
worst_slack -max
set branch_target  [expr {[median_arrival $all_registers] - $clock_port_branch_lead}]
set port_branches  0
foreach record $leaf_records {
    lassign $record leaf iterms
    set port_group 0
    foreach iterm $iterms {
        if {[dict exists $port_registers [timing_name [$iterm getInst]]]} {
            set port_group 1
        }
    }
    if {!$port_group} continue
    set before [group_arrival $iterms]
    if {$before eq ""} continue
    set feed [[$leaf findITerm A] getNet]
    lassign [center [$leaf findITerm A]] leaf_x leaf_y
    lassign [center [output_of [driver_of_net $feed]]] feed_x feed_y
    if {[microns [expr {abs($leaf_x - $feed_x) + abs($leaf_y - $feed_y)}]] <= $clock_port_branch_reach} continue

    # Candidates by estimate: the feed driver's arrival, a buffer delay for each repeater and the
    # leaf, and the wire.
    set candidates {}
    foreach net [upstream_nets $feed] {
        set driver_inst [driver_of_net $net]
        if {$driver_inst eq ""} continue
        set driver [output_of $driver_inst]
        lassign [center $driver] x y
        # The leg order that loses fewer repeaters to the macros, and no stretch over twice the pitch
        set points [repeater_points $x $y $leaf_x $leaf_y 1]
        set other  [repeater_points $x $y $leaf_x $leaf_y 0]
        if {[llength $other] > [llength $points]} {
            set points $other
        }
        if {[longest_stretch $x $y $points $leaf_x $leaf_y] > 2 * $clock_repeater_pitch} continue
        set arrival [rise_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$arrival eq ""} continue
        set distance [microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
        set estimate [expr {$arrival + ([llength $points] + 1) * $macro_buffer_delay + $clock_wire_delay * $distance}]
        lappend candidates [list [expr {abs($estimate - $branch_target)}] $net $points]
    }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$clock_port_branch_candidates - 1}]]

    # Each candidate is built and measured; the closest stays.
    set best   [list [expr {abs($before - $branch_target)}] "" {} $before]
    foreach candidate $candidates {
        lassign $candidate cost net points
        set repeaters [build_branch $leaf $net $points port_branch_${port_branches}_trial]
        estimate_parasitics -placement
        worst_slack -max
        set measured [group_arrival $iterms]
        remove_branch $leaf $repeaters $feed
        utl::info FLW 53 [format "%s from %s through %d repeaters: %.0f ps" \
            [$leaf getName] [$net getName] [llength $points] $measured]
        if {$measured ne "" && abs($measured - $branch_target) < [lindex $best 0]} {
            set best [list [expr {abs($measured - $branch_target)}] $net $points $measured]
        }
    }
    lassign $best cost net points measured
    if {$net ne ""} {
        build_branch $leaf $net $points port_branch_$port_branches
        utl::info FLW 50 [format "%s: %d registers fed from %s through %d repeaters, %.0f ps (%.0f ps on its former feed) against a target of %.0f ps" \
            [$leaf getName] [llength $iterms] [$net getName] [llength $points] $measured $before $branch_target]
    } else {
        utl::info FLW 50 [format "%s: %d registers keep their feed, %.0f ps against a target of %.0f ps" \
            [$leaf getName] [llength $iterms] $before $branch_target]
    }
    incr port_branches
}
estimate_parasitics -placement
worst_slack -max
utl::info FLW 51 "$port_branches leaf buffers of port registers far from their feed measured for a branch"

# ===========================================================================
# Input-port register groups
# ===========================================================================
# An input budget's minimum delay is 0 from the mean clock arrival over all registers, so a register
# that an input reaches through little logic, clocked near that mean, misses hold by about the
# uncertainty and its hold time. In run 29 the tree stage put 1,589 of its 2,354 hold buffers on
# such paths (620 chains, capture clock 6.8 ps after the reference at FF on average; run 33's
# record). Each clock net that drives such registers gives them a feed one or more tree levels
# earlier, aimed at the mean less the input lead: the whole leaf buffer moves when at least half
# of its registers are input registers, else they get a leaf buffer of their own. Feeds stay
# below the same gate, so no register changes its enable. The choice is by estimate, then by
# measurement with each group's error, in a few passes, and each group keeps its best feed.
proc input_register_names {} {
    set excluded {clk hclk test_mode scan_en rst_n}
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $excluded || [string match scan_in* $name]} continue
        lappend inputs $port
    }
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set names [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        dict set names [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
    free_scan_enable
    return $names
}

# Repeaters from a net to a leaf whose input is free; returns the repeaters made.
proc build_branch_from {leaf feed points name} {
    set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
    set repeaters {}
    set net $feed
    set index 0
    foreach point $points {
        set repeater [clock_buffer $master ${name}_$index $net {} {*}$point]
        lappend repeaters $repeater
        set net [[output_of $repeater] getNet]
        incr index
    }
    [$leaf findITerm A] connect $net
    return $repeaters
}

# Repeaters of this step that drive nothing go, up to the tree's own net.
proc prune_repeaters {net} {
    while {$net ne "NULL" && [llength [input_loads $net]] == 0} {
        set driver [driver_of_net $net]
        if {$driver eq "" || ![string match clkbuf_input_branch_* [$driver getName]]} {
            return
        }
        set feed [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $feed
    }
}

# Remove a buffer whose output drives nothing, and so on up its feed.
proc prune_unloaded {net} {
    while {$net ne "NULL" && [llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of_net $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set feed [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $feed
    }
}

# Estimated arrival at a leaf fed from a net, and the repeaters on the way; the leaf's own feed
# takes no repeaters.
proc feed_estimate {net leaf_x leaf_y direct} {
    set driver_inst [driver_of_net $net]
    if {$driver_inst eq ""} {
        return ""
    }
    set driver [output_of $driver_inst]
    lassign [center $driver] x y
    set points {}
    if {!$direct} {
        set points [repeater_points $x $y $leaf_x $leaf_y 1]
        set other  [repeater_points $x $y $leaf_x $leaf_y 0]
        if {[llength $other] > [llength $points]} {
            set points $other
        }
    }
    if {[longest_stretch $x $y $points $leaf_x $leaf_y] > 2 * $::clock_repeater_pitch} {
        return ""
    }
    set arrival [rise_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$arrival eq ""} {
        return ""
    }
    set distance [microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
    return [list [expr {$arrival + ([llength $points] + 1) * $::macro_buffer_delay + $::clock_wire_delay * $distance}] $points]
}

# Run 34 moved the fetch buffer's input registers 170 to 200 ps after their target, and the step
# is left out (clock_input_lead empty) until that is understood.
if {$clock_input_lead ne ""} {
    set input_registers [input_register_names]
    utl::info FLW 54 "[dict size $input_registers] registers reached from data inputs"
    estimate_parasitics -placement
    worst_slack -max
    set clock_medians [dict create]
    foreach port $clock_ports {
        set median [median_arrival [registers_below [[$block findBTerm $port] getNet]]]
        if {$median ne ""} {
            dict set clock_medians $port $median
        }
    }

    # Groups: leaf buffer, its registers, the nets it may be fed from, its clock port
    set input_groups {}
    set split_count 0
    foreach port $clock_ports {
        foreach net [clock_nets_below [[$block findBTerm $port] getNet] {BUF* CKINV* ICG*}] {
            set registers {}
            set inputs {}
            foreach iterm [input_loads $net] {
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]] || ![$master isSequential]} continue
                lappend registers $iterm
                if {[dict exists $input_registers [timing_name [$iterm getInst]]]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] == 0} continue
            set driver [driver_of_net $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            set feed [[$driver findITerm A] getNet]
            if {2 * [llength $inputs] >= [llength $registers]} {
                set leaf $driver
                set iterms $registers
                set feeds [lrange [upstream_nets $feed] 1 end]
            } else {
                set sum_x 0.0
                set sum_y 0.0
                foreach iterm $inputs {
                    lassign [center $iterm] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set leaf [clock_buffer $leaf_master input_leaf_$split_count $feed $inputs \
                    [expr {round($sum_x / [llength $inputs])}] [expr {round($sum_y / [llength $inputs])}]]
                set iterms $inputs
                set feeds [upstream_nets $feed]
                incr split_count
            }
            lappend input_groups [list $leaf $iterms [concat [list $feed] $feeds] $port]
        }
    }
    utl::info FLW 55 "[llength $input_groups] clock nets drive input registers, $split_count of them split"

    # Passes: choose each group's feed by estimate plus its measured correction, then measure.
    set group_best   [dict create]
    set group_chosen [dict create]
    set corrections  [dict create]
    for {set pass 1} {$pass <= $clock_input_passes} {incr pass} {
        set index 0
        foreach group $input_groups {
            lassign $group leaf iterms feeds port
            if {![dict exists $clock_medians $port]} {
                incr index
                continue
            }
            set target [expr {[dict get $clock_medians $port] - $clock_input_lead}]
            lassign [center [$leaf findITerm A]] leaf_x leaf_y
            set correction [expr {[dict exists $corrections $index] ? [dict get $corrections $index] : 0.0}]
            set chosen ""
            foreach net $feeds {
                set estimate [feed_estimate $net $leaf_x $leaf_y [expr {$net eq [lindex $feeds 0]}]]
                if {$estimate eq ""} continue
                lassign $estimate value points
                set cost [expr {abs($value + $correction - $target)}]
                if {$chosen eq "" || $cost < $chosen_cost} {
                    set chosen [list $net $points $value]
                    set chosen_cost $cost
                }
            }
            if {$chosen ne ""} {
                lassign $chosen net points value
                # Repeaters of an earlier pass go first.
                set input [$leaf findITerm A]
                set old [$input getNet]
                $input disconnect
                prune_repeaters $old
                set repeaters [build_branch_from $leaf $net $points input_branch_${index}_$pass]
                dict set group_chosen $index [list $net $points $value]
            }
            incr index
        }
        estimate_parasitics -placement
        worst_slack -max
        set index 0
        set worst 0.0
        foreach group $input_groups {
            lassign $group leaf iterms feeds port
            if {![dict exists $group_chosen $index]} {
                incr index
                continue
            }
            set target   [expr {[dict get $clock_medians $port] - $clock_input_lead}]
            set measured [group_arrival $iterms]
            lassign [dict get $group_chosen $index] net points value
            if {$measured ne ""} {
                dict set corrections $index [expr {$measured - $value}]
                set error [expr {abs($measured - $target)}]
                if {![dict exists $group_best $index] || $error < [lindex [dict get $group_best $index] 0]} {
                    dict set group_best $index [list $error $net $points $measured]
                }
                set worst [expr {max($worst, $error)}]
            }
            incr index
        }
        utl::info FLW 56 [format "input groups, pass %d: worst error %.1f ps against the mean less %.0f ps" $pass $worst $clock_input_lead]
    }

    # Each group goes back to its best feed.
    set index 0
    foreach group $input_groups {
        lassign $group leaf iterms feeds port
        if {[dict exists $group_best $index]} {
            lassign [dict get $group_best $index] error net points measured
            set input [$leaf findITerm A]
            set old [$input getNet]
            $input disconnect
            prune_repeaters $old
            build_branch_from $leaf $net $points input_branch_$index
            utl::info FLW 57 [format "%s: %d registers fed from %s through %d repeaters, %.0f ps, target %.0f ps" \
                [$leaf getName] [llength $iterms] [$net getName] [llength $points] $measured \
                [expr {[dict get $clock_medians $port] - $clock_input_lead}]]
        }
        incr index
    }
    # Tree buffers left without a load by a moved leaf go, by name, since one may feed several groups.
    set former_feeds [dict create]
    foreach group $input_groups {
        dict set former_feeds [[lindex $group 2 0] getName] 1
    }
    foreach name [dict keys $former_feeds] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            prune_unloaded $net
        }
    }
    estimate_parasitics -placement
    worst_slack -max
}

# ===========================================================================
# SRAM clocks on the register tree
# ===========================================================================
# Each macro gets a clock buffer beside its clock pin, fed from the net of its former gate's
# register tree whose arrival, plus buffer and wire, comes closest to the registers' median.
proc tree_nets {root_name} {
    set nets {}
    foreach net [clock_nets_below [[ord::get_db_block] findNet $root_name]] {
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            if {[$master isSequential]} {
                lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        lappend nets [list $net $registers]
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The net whose driver's arrival, plus buffer, wire and a measured correction, is nearest the target.
# Only drivers within the feed distance are taken, or the nearest driver when none is that close: a
# long clock wire that the placement estimate takes as fast came out 200 ps slower once routed.
proc feeding_net {nets pin_x pin_y target correction} {
    set best ""
    set nearest ""
    foreach entry $nets {
        set net [lindex $entry 0]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set arrival [rise_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {$arrival eq ""} continue
        lassign [center $driver] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set estimate [expr {$arrival + $::macro_buffer_delay + $::clock_wire_delay * $distance + $correction}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
            set nearest_estimate $estimate
        }
        if {$distance > $::macro_feed_distance} continue
        set cost [expr {abs($estimate - $target)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_estimate $estimate
        }
    }
    if {$best eq ""} {
        return [list $nearest $nearest_estimate]
    }
    return [list $best $best_estimate]
}

set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    dict lappend macro_pins [list [$iterm getInst] $root_name] $iterm
}

set buffer_master  [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers  {}
set root_nets      {}
set index 0
dict for {key iterms} $macro_pins {
    lassign $key inst root_name
    if {![dict exists $root_nets $root_name]} {
        set nets [tree_nets $root_name]
        set arrivals {}
        foreach entry $nets {
            foreach pin [lindex $entry 1] {
                set arrival [rise_arrival $pin]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
        }
        set arrivals [lsort -real $arrivals]
        dict set root_nets $root_name [list $nets [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
    }
    lassign [dict get $root_nets $root_name] nets median
    set target [expr {$median - $macro_clock_lead}]

    lassign [center [lindex $iterms 0]] pin_x pin_y
    lassign [feeding_net $nets $pin_x $pin_y $target 0.0] feed estimate
    if {$feed eq ""} {
        utl::error FLW 43 "no tree net of $root_name for [$inst getName]"
    }

    set buffer [clock_buffer $buffer_master macro_$index $feed $iterms $pin_x $pin_y]
    lappend macro_buffers [list $buffer [lindex $iterms 0] $nets $target $estimate $pin_x $pin_y]
    incr index
}

# The estimate misses the long input wire's slew. Each pass measures every macro, keeps the best
# feed seen so far, and chooses again with the measured error; the best feed then stays.
set best_feeds {}
for {set pass 1} {$pass <= $macro_clock_passes} {incr pass} {
    estimate_parasitics -placement
    report_worst_slack -max
    set index 0
    foreach entry $macro_buffers {
        lassign $entry buffer iterm nets target estimate pin_x pin_y
        set input    [$buffer findITerm A]
        set measured [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set error    [expr {abs($measured - $target)}]
        if {![dict exists $best_feeds $index] || $error < [lindex [dict get $best_feeds $index] 1]} {
            dict set best_feeds $index [list [$input getNet] $error $measured]
        }
        lassign [feeding_net $nets $pin_x $pin_y $target [expr {$measured - $estimate}]] feed estimate
        lset macro_buffers $index 4 $estimate
        $input disconnect
        $input connect $feed
        incr index
    }
}
set index 0
foreach entry $macro_buffers {
    lassign $entry buffer iterm nets target
    lassign [dict get $best_feeds $index] feed error measured
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $feed
    utl::info FLW 44 [format "%s fed from %s, %.0f ps against a target of %.0f ps" \
        [[$iterm getInst] getName] [$feed getName] $measured $target]
    incr index
}

# The legalizer keeps no padding free beside a FIRM cell, so the unit gates take part in each
# legalization with padding and stay FIRM in between (run 21: check_placement failed on two).
proc legalize_with_unit_gates {unit_gates} {
    foreach gate $unit_gates {
        $gate setPlacementStatus PLACED
    }
    detailed_placement -max_displacement $::legal_displacement
    foreach gate $unit_gates {
        $gate setPlacementStatus FIRM
    }
}

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
legalize_with_unit_gates $unit_gates

# ===========================================================================
# Port budgets from the tree
# ===========================================================================
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -corner slow
report_clock_skew -hold  -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns

# ===========================================================================
# Timing repair
# ===========================================================================
# Both corners are loaded, so each repair sees the slow and the fast corner together.
if {$setup_repair} {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $cts_max_utilization -verbose
}
repair_hold_all_modes

# ===========================================================================
# Detailed placement
# ===========================================================================
legalize_with_unit_gates $unit_gates

check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 10_cts
