# ---------------------------------------------------------------------------
# place_global.tcl  Port buffers and timing-driven global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage 6_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
free_test_ports

# ===========================================================================
# Ties and buffers
# ===========================================================================
# One tie cell for each load, placed with it.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell pin
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 2 [get_name [get_property $lib_cell library]]/$cell/$pin
}

# Synthesis buffers go; the placer's timing repair buffers for the placed wires instead.
remove_buffers

# Every switching port gets its own buffer. Ports held by case analysis are skipped by buffer_ports.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {[llength $loads] > 0} {
        insert_buffer -buffer_cell $abc_driver -net [$net getName] \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# ===========================================================================
# Global placement
# ===========================================================================
global_placement \
    -timing_driven \
    -density   $place_density \
    -pad_left  $place_pad_global \
    -pad_right $place_pad_global

global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 7_global_place
