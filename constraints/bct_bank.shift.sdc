# CLOCK
# The tester shifts the chains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tag and waiter macros have a typical view only, so their delays carry 10 % instead of 5 %.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# CASE ANALYSIS
# scan_en is held high in the shift mode, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# PORT BUDGETS
# The ports keep the functional split at the shift period, 60 % outside, so that no path from or to them is untimed.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside 6000

# RESET (west)
set_input_delay {*}$core -max $outside [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# LOOKUP PORT (west)
set_input_delay {*}$core -max $outside [get_ports {lk_valid lk_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lk_valid lk_data[*]}]
set_output_delay {*}$core -max $outside [get_ports lk_ready]
set_output_delay {*}$core -min -80 [get_ports lk_ready]

# FILL COMPLETION PORT (west)
set_input_delay {*}$core -max $outside [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max $outside [get_ports fill_ready]
set_output_delay {*}$core -min -80 [get_ports fill_ready]

# CONFIGURATION CHAIN (west)
set_input_delay {*}$core -max $outside [get_ports {cfg_in_valid cfg_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cfg_in_valid cfg_in_data[*]}]
set_output_delay {*}$core -max $outside [get_ports {cfg_out_valid cfg_out_data[*]}]
set_output_delay {*}$core -min -95 [get_ports {cfg_out_valid cfg_out_data[*]}]

# SCAN CHAINS (west)
set_input_delay {*}$core -max $outside [get_ports {scan_in[*]}]
set_input_delay {*}$core -min -30 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -40 [get_ports {scan_out[*]}]

# DESCRIPTOR PORT (east)
set_output_delay {*}$core -max $outside [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -min -95 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -max $outside [get_ports hit_credit]
set_input_delay {*}$core -min 0 [get_ports hit_credit]

# BACKEND PORT (east)
set_output_delay {*}$core -max $outside [get_ports {miss_valid miss_data[*]}]
set_output_delay {*}$core -min -95 [get_ports {miss_valid miss_data[*]}]
set_input_delay {*}$core -max $outside [get_ports {miss_credit miss_done_valid miss_done_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {miss_credit miss_done_valid miss_done_id[*]}]
