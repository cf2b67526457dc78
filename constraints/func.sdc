# ---------------------------------------------------------------------------
# func.sdc  Functional mode constraints (ps, fF)
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================
create_clock -name clk  -period 1176.5 [get_ports clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================
# Functional mode: rst_n is released through its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Every clock gate follows its enable, and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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

# Fetch response
set fetch_inputs [get_ports {fetch_valid fetch_pc[*] fetch_data[*] fetch_parity[*]}]
set_input_delay  {*}$core_clock -max 470 $fetch_inputs
set_input_delay  {*}$core_clock -min 0   $fetch_inputs
set_output_delay {*}$core_clock -max 530 [get_ports fetch_ready]
set_output_delay {*}$core_clock -min 0   [get_ports fetch_ready]

# Branch redirect
set_input_delay  {*}$core_clock -max 590 [get_ports redirect_*]
set_input_delay  {*}$core_clock -min 0   [get_ports redirect_*]

# Refetch request
set_output_delay {*}$core_clock -max 530 [get_ports refetch_*]
set_output_delay {*}$core_clock -min 0   [get_ports refetch_*]

# Decoded ops and credits
set op_outputs [get_ports {op_valid[*] op_flag[*] op_data[*]}]
set_output_delay {*}$core_clock -max 530 $op_outputs
set_output_delay {*}$core_clock -min 0   $op_outputs
set_input_delay  {*}$core_clock -max 470 [get_ports op_credit[*]]
set_input_delay  {*}$core_clock -min 0   [get_ports op_credit[*]]

# AHB-Lite subordinate
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay  {*}$fabric_clock -max 1250 $ahb_inputs
set_input_delay  {*}$fabric_clock -min 0    $ahb_inputs
set_output_delay {*}$fabric_clock -max 1250 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_clock -min 0    [get_ports {hreadyout hresp hrdata[*]}]

# Core reset
# rst_n has no budget of its own: the bound below times it. The delay only names its clock.
set_input_delay  {*}$core_clock 0 [get_ports rst_n]

# ===========================================================================
# Asynchronous inputs and crossings
# ===========================================================================
# rst_n is asserted asynchronously and only clears and releases the two-flop reset synchronizer.
# Its recovery is bounded to one core period, and it has no hold relation to clk.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports rst_n]
# Reset assertion is asynchronous to clk, so removal and hold are not timed from the pin.
set_false_path -hold -from [get_ports rst_n]

# The tester holds the scan chains still in this mode and only shift mode budgets their ports, so
# here they keep the one-period bound of an asynchronous port.
set_max_delay 1176.5 -ignore_clock_latency -from [get_ports scan_in*]
# Held scan inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports scan_in*]
# Same bound on the chain outputs, which nothing samples in this mode.
set_max_delay 1176.5 -ignore_clock_latency -to [get_ports scan_out*]
# Nothing samples the chain outputs, so they have no hold check.
set_false_path -hold -to [get_ports scan_out*]

# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer or a request and
# acknowledge handshake, so its skew is bounded to one core period without clock latency.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Same bound in the other direction.
set_max_delay 1176.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks have no phase relation, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
