# ============================================================================
# func.sdc
# Functional mode constraints of vryheid_mbf
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 9.708 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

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
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: front end on the south edge
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 3.9 [get_ports adc_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports adc_*]
set_output_delay {*}$core_outside -max 3.9 [get_ports tx_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_*]

# ----------------------------------------------------------------------------
# clk: pass-through bus and output stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 4.9 [get_ports pt_in_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$core_outside -max 4.9 [get_ports pt_out_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_out_*]

set_output_delay {*}$core_outside -max 4.4 [get_ports beam_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports beam_*]

# ----------------------------------------------------------------------------
# pclk: APB3 slave
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 10 shift on clk and chain 11 on pclk. The enables reach both
# domains, so they carry a delay on each clock.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set scan_controls [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_outside -max 3.884 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0   $core_scan_in
set_output_delay {*}$core_outside -max 3.884 $core_scan_out
set_output_delay {*}$core_outside -min 0.0   $core_scan_out

set_input_delay  {*}$apb_outside -max 8.0 [get_ports {scan_in[11]}]
set_input_delay  {*}$apb_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[11]}]

set_input_delay  {*}$core_outside -max 3.884 $scan_controls
set_input_delay  {*}$core_outside -min 0.0   $scan_controls
set_input_delay  {*}$apb_outside  -max 8.0 -add_delay $scan_controls
set_input_delay  {*}$apb_outside  -min 0.0 -add_delay $scan_controls

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# rst_n and trigger enter two-stage synchronizers on clk, and rst_n also
# gates tx_code and tx_fire after their last register. Bound them to one clk
# period so the synchronizer and the gate see a settled pin, and drop hold
# because the pins carry no relation to any clock edge.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {rst_n trigger}]
set_false_path -hold -from [get_ports {rst_n trigger}]

# presetn enters the reset synchronizer of the pclk side. One pclk period
# bounds it, and hold is dropped for the same reason as above.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------------

# The APB request, acknowledge and reset views cross through two-stage
# synchronizers, and the address, data and read data they qualify are held
# stable for the whole handshake. Each crossing is bounded by one period of
# the capturing clock so that the held word has settled before its
# synchronized qualifier arrives. Hold between the asynchronous clocks has no
# meaning and is dropped.
set_max_delay 20.0  -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
