# ---------------------------------------------------------------------------
# backend.tcl  Back-end settings and procedures, clock tree to views
# ---------------------------------------------------------------------------
# Lengths in um, times in ps, capacitances in fF.

# ===========================================================================
# Clock tree
# ===========================================================================
# Clock wires are estimated on M5, whose 19 ohm/um the tree sees once routed; the platform's
# default is 51 ohm/um.
set clock_wire_layer     M5
set clock_buffers        {BUFx12_ASAP7_75t_L}
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_ports          {clk hclk}
set unit_gate_offset     {3.0 6.0}
set unit_gate_cell       ICGx4_ASAP7_75t_R
set reset_branch_buffer  BUFx4_ASAP7_75t_R
# A leaf buffer drives registers within this reach (um, Manhattan); registers further away get a
# buffer of their own, one for each group within the span.
set clock_leaf_reach     25
set clock_leaf_span      25
# A leaf buffer of port registers further than the branch reach from its feed is fed through
# repeaters at the repeater pitch, from the best of a few candidate upstream nets, aimed the lead
# (ps) ahead of the registers' median; repeaters keep the halo clear of macros.
set clock_port_branch_reach      50
set clock_repeater_pitch         45
set clock_repeater_halo          2
set clock_port_branch_candidates 4
set clock_port_branch_lead       15
# Registers that data inputs reach are clocked this much (ps) before the mean clock arrival, from
# which the input budgets count, so that their hold needs no buffers (cts.tcl, input-port groups).
# Empty leaves the step out: in run 34 it left the fetch buffer's input registers 170 to 200 ps
# after their target.
set clock_input_lead             {}
set clock_input_passes           3
# Balance chains become compact lines of this cell (cts.tcl, delay lines). A chain whose ends stand
# further apart than the reach (um) keeps its first buffer to drive the wire between.
set clock_delay_cell             BUFx2_ASAP7_75t_R
set clock_delay_cell_guess       18
set clock_line_reach             15
set clock_line_passes            3
# The tree's buffers on clk take the small buffer unless their output slew at SS (ps, placement
# estimate) would pass the limit; the sign-off limit is 60 ps at TT (cts.tcl, clock buffer sizes).
set clock_small_buffer           BUFx6f_ASAP7_75t_L
set clock_small_slew             45

# SRAM clock pins hang on the register tree through a buffer of their own. Its feed is chosen by
# estimate (buffer delay in ps, wire delay in ps/um), then corrected by measurement in a few passes.
# Each macro is aimed the lead ahead of its tree's register median, so that its inputs' 50 ps of
# hold needs few buffers while their setup keeps most of the cycle. The feed distance reaches from
# the tag column and the channels to the upper tree levels under the clock spine.
set macro_clock_pins     {clk rclk wclk}
set macro_clock_buffer   BUFx8_ASAP7_75t_L
set macro_buffer_delay   20
set clock_wire_delay     0.2
set macro_clock_passes   3
set macro_clock_lead     100
set macro_feed_distance  150

# ===========================================================================
# Repair
# ===========================================================================
set hold_margin          10
set cts_max_utilization  75
# Legalization may move a cell this far (um, x and y). Repair buffers land on their wire's path,
# and one that lands over the middle of a macro is further than the default 27 um from a free site.
set legal_displacement   {100 100}

# Slack aimed at by the ECO stages on the routed block, setup at the slow corner and hold at the
# fast one
set eco_setup_target     10.0
set eco_hold_target      5.0

# Setup repair runs unless SETUP_REPAIR is 0. A trial on a netlist that misses by far more than
# repair can recover turns it off, since each of its passes then takes seconds and gains little.
set setup_repair         [expr {[info exists ::env(SETUP_REPAIR)] ? $::env(SETUP_REPAIR) : 1}]

# Timing repair on global route parasitics runs unless ROUTE_TIMING_REPAIR is 0. Each hold buffer
# there costs an incremental global route, so a trial whose tree still moves hold by 150 ps from
# the placement estimate skips it and reads hold after routing instead.
set route_timing_repair  [expr {[info exists ::env(ROUTE_TIMING_REPAIR)] ? $::env(ROUTE_TIMING_REPAIR) : 1}]

# ===========================================================================
# Routing
# ===========================================================================
# Global route capacity kept back on each layer. M2 and M3 also carry the cells' pin access, and in
# run 19 global routing put 40 % on each against 15 % on M5 and M6 and 1 % on M7, while the first
# detailed-routing pass of run 17 left most of its violations as M2 and M3 end-of-line and spacing
# markers. More of M2 and M3 is kept back, so that global routing lifts wires to M5 to M7.
set route_adjustment {
    M2  0.45
    M3  0.25
    M4  0.15
    M5  0.10
    M6  0.10
    M7  0.10
}
# Global routing runs the router's own congestion iterations and then its extra ones, and the
# stage fails on any overflow left: the detailed router cannot resolve what global routing leaves.
set route_congestion_iterations  50
set route_overflow_limit         0
# The detailed router runs until it has no violation left or reaches its own limit of passes.
# ROUTE_END_ITERATION stops it earlier for a trial.
set route_end_iteration  [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 64}]
set filler_cells {}
foreach flavor $vt_flavors {
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# ===========================================================================
# Final and views
# ===========================================================================
set klayout_template  $platform_dir/KLayout/asap7.lyt
set gds_files {}
foreach flavor $vt_flavors {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
# The fake SRAM and register file views have a LEF and no layout.
set gds_allow_empty   {fake.*}
set rcx_rules         $platform_dir/rcx_patterns.rules
set view_dir          $build_dir/views

# ===========================================================================
# Procedures
# ===========================================================================
proc cell_lefs {} {
    global tech_lef platform_dir vt_flavors data_macro tag_macro
    set lefs [list $tech_lef]
    foreach flavor $vt_flavors {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    lappend lefs $platform_dir/lef/$data_macro.lef $platform_dir/lef/$tag_macro.lef
    return $lefs
}

# Later stages read the SDC after the tree, so port budgets count from its mean arrival.
proc open_routed_stage {stage} {
    set ::clock_tree_built 1
    load_libraries
    read_db $::build_dir/$stage.odb
    time_open_gates
    read_constraints constraints/flow.sdc
    load_parasitics
    set_wire_rc -clock -layer $::clock_wire_layer
    apply_dont_use
}

# Only scan_en is freed for repair. A free test_mode would also time the reset bypass, from rst_n
# to every reset and to the outputs masked by reset, against the functional budgets, though that
# path exists only in shift mode at 100 MHz.
proc free_scan_enable {} {
    free_test_ports
    set_case_analysis 0 [get_ports test_mode]
}

# Hold is repaired with scan_en free, then with both test ports held at each value. The scan
# flops' hold arcs depend on SE, so functional mode (0) and shift mode (1) each find a few paths
# of their own. With SE at 1 OpenSTA passes no edge through the clock gates, so the free pass
# stands in for the gated registers in shift mode.
proc repair_hold_all_modes {} {
    repair_timing -hold -hold_margin $::hold_margin -max_utilization $::cts_max_utilization -verbose
    foreach value {0 1} {
        foreach port {test_mode scan_en} {
            set_case_analysis $value [get_ports $port]
        }
        repair_timing -hold -hold_margin $::hold_margin -max_utilization $::cts_max_utilization -verbose
    }
    free_scan_enable
}

# A clock net and every net below it through buffers and inverters, or the cells given
proc clock_nets_below {net {through {BUF* CKINV*}}} {
    set nets {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            set passes 0
            foreach pattern $through {
                if {[string match $pattern $name]} {
                    set passes 1
                }
            }
            if {!$passes} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Worst slack from the worst path of each group. The search's running worst slack is not brought up
# to date by replace_cell: after a round of swaps it still read -98 ps where every path met.
proc worst_path_slack {delay_type corner} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $delay_type -corner $corner -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_summary_line {channel label value {format %10.1f}} {
    puts $channel [format "%-36s $format" $label $value]
    flush $channel
}
