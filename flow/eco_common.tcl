# ---------------------------------------------------------------------------
# eco_common.tcl  The routed block opened with its extraction for the ECO stages
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# The port budgets count from the register nearest the tree's mean arrival (at_mean_arrival in the
# constraints), and that register is chosen when the constraints are read. open_routed_stage reads
# them before any parasitics, so the choice rests on the tree's cell delays alone. In run 27 that
# choice read the credit inputs' hold 2.6 ps better than sign-off, whose reference register sits
# at the routed tree's mean, and the hold-buffer stage saw no miss there. The ECO stages therefore
# read the extraction first and the constraints after it. Each corner reads the SPEF by itself.
# With extract at 1 the block is extracted into the SPEF first; otherwise the SPEF must exist.
proc open_extracted_stage {stage spef_file extract} {
    set ::clock_tree_built 1
    load_libraries
    read_db $::build_dir/$stage.odb
    time_open_gates
    load_parasitics
    set_wire_rc -clock -layer $::clock_wire_layer
    apply_dont_use
    if {$extract} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::rcx_rules
        write_spef $spef_file
    } elseif {![file exists $spef_file]} {
        utl::error FLW 68 "no extraction $spef_file to open $stage with"
    }
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $spef_file
    }
    read_constraints constraints/flow.sdc
    foreach clock [array names ::clock_arrival::chosen] {
        utl::info FLW 67 "port budgets of [lindex [split $clock ,] 0] count from [lindex [split $clock ,] 1]"
    }
}
