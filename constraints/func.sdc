# ==========================================================================
# func.sdc : functional mode constraints of sru (ps, fF)
# ==========================================================================

set core_period 943
set apb_period  5000

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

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

# Sign-off holds the test inputs at their functional values. The flow reads
# this file with them free, so that shift paths are timed at the core clock
# and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode: scan shift and the reset bypass are off
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ==========================================================================
# clk: west edge, input stream
# ==========================================================================

set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$core -max 380 $stream_in
set_input_delay  {*}$core -min 0   $stream_in
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tready]

# ==========================================================================
# clk: east edge, output stream
# ==========================================================================

set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 425 $stream_out
set_output_delay {*}$core -min 0   $stream_out
set_input_delay  {*}$core -max 425 [get_ports m_axis_tready]
set_input_delay  {*}$core -min 0   [get_ports m_axis_tready]

# ==========================================================================
# clk: south edge, test ports
# ==========================================================================

# Chains 0 to 7 shift on clk. Their ports take the input stream's budget.
set core_test_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_en scan_mode}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core -max 380 $core_test_in
set_input_delay  {*}$core -min 0   $core_test_in
set_output_delay {*}$core -max 380 $core_test_out
set_output_delay {*}$core -min 0   $core_test_out

# ==========================================================================
# clk: decoder bus
# ==========================================================================

set_input_delay  {*}$core -max 470 [get_ports {dec_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {dec_in[*]}]
set_output_delay {*}$core -max 470 [get_ports {dec_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {dec_out[*]}]

# ==========================================================================
# pclk: south edge, APB and test ports
# ==========================================================================

set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[8]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_input_delay  {*}$apb -max 2000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 2000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# rst_n is asserted asynchronously and released through a two-flop
# synchronizer on clk. One core period bounds its path to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously and released through a two-flop
# synchronizer on pclk. One core period bounds its path to the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn]
# presetn has no clock, so it has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# ==========================================================================
# Crossings between clk and pclk
# ==========================================================================

# The APB request and the core reset state reach clk through two-flop
# synchronizers, and the held address and data are sampled only after the
# synchronized request. One core period keeps each bit ahead of the
# synchronized request that qualifies it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the read data return through a synchronizer on pclk,
# with the read data held until the acknowledge is seen
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous clocks have no hold relation from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
