# ---------------------------------------------------------------------------
# final.tcl  Final database, DEF, netlist and GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_routed_stage 12_route

# ===========================================================================
# Database, DEF and netlist
# ===========================================================================
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage final
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ===========================================================================
# KLayout technology
# ===========================================================================
# The platform's .lyt names its LEFs relative to the DEF's folder, so this copy names them by
# absolute path; a LEF that is not found costs the GDS its vias with only a warning.
set channel [open $klayout_template r]
set technology [read $channel]
close $channel
set lef_elements ""
foreach lef [cell_lefs] {
    append lef_elements "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_elements technology
set technology_file $build_dir/final.lyt
set channel [open $technology_file w]
puts -nonewline $channel $technology
close $channel

# ===========================================================================
# GDS
# ===========================================================================
# The layer map is the one inside the platform's .lyt. Standard cells stay instances of their
# library GDS; the fake SRAM and register file cells have no layout and stay empty.
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
set stream_log $build_dir/logs/final_gds.log
set failed [catch {
    exec -ignorestderr klayout -zz \
        -rd design_name=$design_name \
        -rd in_def=[file normalize $build_dir/final.def] \
        -rd in_files=[join [lmap file $gds_files {file normalize $file}] " "] \
        -rd seal_file= \
        -rd out_file=[file normalize $build_dir/final.gds] \
        -rd tech_file=[file normalize $technology_file] \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py > $stream_log 2>@1
} message]
if {$failed} {
    utl::error FLW 60 "GDS stream failed, see $stream_log: $message"
}
utl::info FLW 61 "GDS written to $build_dir/final.gds"
