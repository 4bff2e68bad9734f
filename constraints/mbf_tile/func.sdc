# ============================================================================
# func.sdc
# Functional mode constraints of mbf_tile
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets (ns, worst of the four placed tile contexts)
# ----------------------------------------------------------------------------

# Each budget adds 0.3 ns for the offset between the die's mean clock
# arrival and the tile registers, and is rounded up.
set adc_budget    4.4   ;# die input 3.9 + margin-row buffer 0.13 + 0.3
set tx_budget     4.4   ;# die output 3.9 + reset gate into 20 fF 0.2 + 0.3
set pt_in_budget  5.4   ;# end tile: die input 4.9 + margin-row buffer 0.13 + 0.3
set pt_out_budget 5.4   ;# end tile: die output 4.9 + margin-row buffer 0.13 + 0.3
set north_budget  1.2   ;# station clock-to-output 0.25 + 1.2 mm of buffered strip wire 0.55 + 0.3
set reset_budget  2.0   ;# top reset register up to 2.9 mm away 0.25 + 1.0 + fan-out 0.3 + 0.3
set sum_budget    3.0   ;# 0.3 mm and a buffer 0.23 + 21-bit station adder 2.0 + setup 0.2 + 0.3
set scan_budget   3.884 ;# 40% of the period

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
