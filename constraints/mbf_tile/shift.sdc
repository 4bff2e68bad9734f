# ============================================================================
# shift.sdc
# Scan shift constraints of mbf_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]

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

# Scan shift holds the enable and test mode on, which takes the reset from
# the port and forces the pulser outputs to 00.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Every port on clk
# ----------------------------------------------------------------------------

# The tester drives and strobes every pin in step with the shift clock, at
# 40% of the period on each side.
set tile_inputs  [all_inputs -no_clocks]
set tile_outputs [all_outputs]

set_input_delay  {*}$outside -max 16.0 $tile_inputs
set_input_delay  {*}$outside -min 0.0  $tile_inputs
set_output_delay {*}$outside -max 16.0 $tile_outputs
set_output_delay {*}$outside -min 0.0  $tile_outputs
