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
# Port budgets (ns)
# ----------------------------------------------------------------------------

# Set once from the flat timing of the routed levels, as in func: the worst
# of the four tile contexts, rounded up to 0.1 ns, plus 0.1 ns. The pulser
# codes have no timed path in shift and keep 40% of the period.
set adc_budget      16.8 ;# tile 0, 16.621
set tx_budget       16.0 ;# no timed path
set pt_in_budget    16.6 ;# tile 0 from the die edge, 16.477
set pt_out_budget   16.3 ;# tile 3 to the die edge, 16.115
set north_budget     0.6 ;# tile 0, 0.486
set reset_budget    19.3 ;# tile 1, 19.109
set sum_budget       5.8 ;# tile 3, 5.665
set scan_in_budget  18.1 ;# tile 0, 17.917
set scan_out_budget 17.3 ;# tile 0, 17.172

# ----------------------------------------------------------------------------
# South: front end
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $adc_budget [get_ports adc_data*]
set_input_delay  {*}$outside -min 0.0         [get_ports adc_data*]
set_output_delay {*}$outside -max $tx_budget  [get_ports tx_code*]
set_output_delay {*}$outside -min 0.0         [get_ports tx_code*]

# ----------------------------------------------------------------------------
# West and east: pass-through bus
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $pt_in_budget  [get_ports pt_in_*]
set_input_delay  {*}$outside -min 0.0            [get_ports pt_in_*]
set_output_delay {*}$outside -max $pt_out_budget [get_ports pt_out_*]
set_output_delay {*}$outside -min 0.0            [get_ports pt_out_*]

# ----------------------------------------------------------------------------
# North: station commands, delay codes, reset and tile sum
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $north_budget [get_ports {seq_* dly_*}]
set_input_delay  {*}$outside -min 0.0           [get_ports {seq_* dly_*}]
set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0.0           [get_ports rst_n]
set_output_delay {*}$outside -max $sum_budget   [get_ports sum_*]
set_output_delay {*}$outside -min 0.0           [get_ports sum_*]

# ----------------------------------------------------------------------------
# North: scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $scan_in_budget  [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0.0              [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0              [get_ports scan_out*]
