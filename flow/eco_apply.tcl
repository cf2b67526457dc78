# ---------------------------------------------------------------------------
# eco_apply.tcl  ECO swaps replayed on the routed block
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The swaps are chosen in a session of their own, because its extraction rewrites the wires of
# every net, and a database saved after it lost 6 wires in the GDS. Here they are replayed in order
# on the database as the router left it.
read_db $build_dir/12_detail_route.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set channel [open $report_dir/eco_changes.rpt r]
set applied 0
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line round kind name old new
    # The timing names of the swap list leave brackets bare, and the database escapes them.
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 62 "ECO swap of $name: no such instance"
    }
    set current [[$inst getMaster] getName]
    if {$current ne $old} {
        utl::error FLW 63 "ECO swap of $name: master $current, the swap list expects $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        utl::error FLW 64 "ECO swap of $name to $new failed"
    }
    incr applied
}
close $channel
utl::info FLW 65 "$applied ECO swaps applied"

save_stage 12_eco
