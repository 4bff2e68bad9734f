# ============================================================================
# func.sdc
# Functional mode constraints of mbf_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ns)
# ----------------------------------------------------------------------------

# Set once from the flat timing of the routed levels: the worst of the four
# tile contexts, rounded up to 0.1 ns, plus 0.1 ns. They count from the mean
# clock arrival at the tile's registers.
set adc_budget    4.7   ;# tile 0, 4.521
set tx_budget     4.3   ;# tile 3, 4.141
set pt_in_budget  5.5   ;# tile 0 from the die edge, 5.377
set pt_out_budget 5.2   ;# tile 3 to the die edge, 5.015
set north_budget  0.6   ;# tile 0, 0.486
set reset_budget  2.7   ;# tile 1, 2.555
set sum_budget    5.8   ;# tile 3, 5.665
set scan_budget   3.884 ;# 40% of the period, no path in this mode

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 9.708 [get_ports clk]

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

# Functional mode holds scan shift and scan test off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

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
# North: station commands, delay codes and tile sum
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

set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_en scan_mode scan_in*}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0          [get_ports scan_out*]
