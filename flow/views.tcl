# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block, one corner a session
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# With both corners loaded, every timing model gets the slow clock-to-output, so each session
# loads only the corner named in VIEW_CORNER.
set view_corner $::env(VIEW_CORNER)
if {![dict exists $corners $view_corner]} {
    utl::error FLW 70 "VIEW_CORNER must be one of [dict keys $corners]"
}
set first_corner [lindex [dict keys $corners] 0]
set corners [dict create $view_corner [dict get $corners $view_corner]]
file mkdir $view_dir

# ===========================================================================
# Constraints without port drivers
# ===========================================================================
# The timing model would count the clock port's driving cell into every arc, so the views are
# written from a copy of the functional SDC without set_driving_cell.
set channel [open constraints/func.sdc r]
set constraints [read $channel]
close $channel
set view_sdc $view_dir/op_cache_views.sdc
set channel [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $channel $line
    }
}
close $channel

set ::clock_tree_built 1
load_libraries
read_db $build_dir/final.odb
time_open_gates
read_constraints $view_sdc
load_parasitics

# ===========================================================================
# Parasitics
# ===========================================================================
# The kit has one set of extraction rules, so both corners share this SPEF. Nothing is saved to
# the database after extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design_name}_$view_corner.spef
read_spef  $view_dir/${design_name}_$view_corner.spef

# ===========================================================================
# Timing model
# ===========================================================================
write_timing_model -library_name ${design_name}_$view_corner \
    $view_dir/${design_name}_$view_corner.lib

# ===========================================================================
# Abstract, constraints and netlist
# ===========================================================================
# These do not depend on the corner, so the first corner's session writes them.
if {$view_corner eq $first_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
    write_sdc     $view_dir/$design_name.sdc
    write_verilog $view_dir/$design_name.v
}
