# ============================================================================
# shift.sdc
# Scan shift constraints of vryheid_mbf
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds the enable and test mode on, which bypasses the reset
# synchronizers and forces the pulser outputs to 00.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------

# The tester drives the resets and the trigger in step with the shift clock,
# so they are clocked ports here.
set core_inputs [get_ports {adc_* pt_in_* trigger rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {tx_* pt_out_* beam_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# pclk ports
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn scan_in[11]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[11]}]

set_input_delay  {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# The core reset and the scan controls also reach pclk registers.
set shared_inputs [get_ports {rst_n scan_en scan_mode}]

set_input_delay  {*}$apb_outside -max 16.0 -add_delay $shared_inputs
set_input_delay  {*}$apb_outside -min 0.0  -add_delay $shared_inputs

# ----------------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------------

# Each chain holds one clock domain, and the functional crossings between
# them stay asynchronous while shifting. They are bounded by one shift period
# of the capturing clock, and hold between the two clocks is dropped.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
