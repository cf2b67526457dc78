# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan flip-flops and clock gate test enables
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage 4_pins

set db     [ord::get_db]
set block  [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# ===========================================================================
# Scan flip-flops
# ===========================================================================
# Each plain flip-flop is rebuilt as its scan twin under the same name. Until the chains are
# stitched after global placement, SI takes the register's own output, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} continue
    set name   [$inst getName]
    set clock  [[$inst findITerm CLK] getNet]
    set data   [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D]   connect $data
    [$scan findITerm QN]  connect $output
    [$scan findITerm SI]  connect $output
    [$scan findITerm SE]  connect $scan_enable
    incr swapped
}

# ===========================================================================
# Clock gate test enables
# ===========================================================================
# Synthesis tied the test enable of the gates it inserted low; every gate now follows scan_en.
set rewired 0
set gates   0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm $clock_gate_test]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# ===========================================================================
# Record
# ===========================================================================
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
set report [open $report_dir/scan_swap.rpt w]
puts $report [format "%-36s %8d" "flip-flops swapped to scan" $swapped]
puts $report [format "%-36s %8d" "clock gates" $gates]
puts $report [format "%-36s %8d" "clock gate test enables joined" $rewired]
puts $report [format "%-36s %8d" "registers left without scan" [llength $plain]]
foreach line $plain {
    puts $report "    $line"
}
close $report
utl::info FLW 30 "$swapped flip-flops swapped, $rewired of $gates clock gate test enables joined to $scan_enable_port"

save_stage 5_scan
