# ---------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================
# Shift mode: rst_n bypasses its synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Every clock gate is open, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ===========================================================================
# Drivers and loads
# ===========================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 5.0 [all_inputs]

# ===========================================================================
# Derates
# ===========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ===========================================================================
# Port budgets
# ===========================================================================
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Core ports and reset
set core_inputs [get_ports {rst_n fetch_valid fetch_pc[*] fetch_data[*] fetch_parity[*] redirect_* op_credit[*]}]
set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set core_outputs [get_ports {fetch_ready refetch_* op_valid[*] op_flag[*] op_data[*]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# AHB-Lite subordinate
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  {*}$fabric_clock -max 3000 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 3000 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_clock -min 0    [get_ports {hreadyout hresp hrdata[*]}]

# Scan chains
# Chain 15 holds the hclk registers, the other chains the clk registers.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock   -max 3000 $core_scan_in
set_input_delay  {*}$core_clock   -min 0    $core_scan_in
set_output_delay {*}$core_clock   -max 3000 $core_scan_out
set_output_delay {*}$core_clock   -min 0    $core_scan_out
set_input_delay  {*}$fabric_clock -max 3000 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0    [get_ports {scan_out[15]}]

# ===========================================================================
# Crossings
# ===========================================================================
# clk and hclk stay asynchronous in shift mode and no chain mixes them. A functional crossing
# still passes a synchronizer or a handshake, so it keeps the functional mode's bound.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound in the other direction.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
