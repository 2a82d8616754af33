# ==========================================================================
# shift.sdc : scan shift mode constraints of sru (ps, fF)
# ==========================================================================

set shift_period 10000

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros come with one typical view only, so their delays take
# 10% on each side in place of the 5% of the library cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ==========================================================================
# Test inputs
# ==========================================================================

# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode: each reset synchronizer passes its reset input straight through
set_case_analysis 1 [get_ports scan_mode]

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ==========================================================================
# clk: ports of the core domain
# ==========================================================================

set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
                        dec_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                        scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser
                         dec_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                         scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ==========================================================================
# pclk: ports of the APB domain
# ==========================================================================

set apb_in  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[8]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# With scan_mode at 1, rst_n reaches the core registers' synchronous reset
# directly. The tester holds it during shift, and one shift period bounds it.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# With scan_mode at 1, presetn reaches the APB registers' synchronous reset
# directly. The tester holds it during shift, and one shift period bounds it.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so it has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# ==========================================================================
# Crossings between clk and pclk
# ==========================================================================

# No chain crosses between the clocks. The functional crossings keep the
# bound of one shift period, as their synchronizers are unchanged.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Functional crossings from clk to pclk, bounded as in the other direction
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The tester drives both clocks, but not in a fixed phase: no hold from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The tester drives both clocks, but not in a fixed phase: no hold from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
