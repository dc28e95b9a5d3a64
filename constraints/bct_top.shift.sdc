# CLOCKS
# Both clocks come from the tester at the shift rate and are timed together, so a chain that passes from one tree to
# the other is checked like any other hop.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The volume table and backend FIFO macros have a typical view only, so their delays carry 10 % instead of 5 %.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# CASE ANALYSIS
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS ON clk (40 % outside)
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports {lk_valid lk_data[*] fill_valid fill_data[*] hit_ready be_ready scan_in[*]}]
set core_outputs [get_ports {lk_ready fill_ready hit_valid hit_data[*] be_valid be_data[*] scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# PORTS ON ring_clk (40 % outside)
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS (4000 ps outside)
# Released by a register on their own clocks and timed for recovery and removal at the synchronizers, as in the
# functional mode.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# The ring reset's second synchronizer, on clk, is released asynchronously to clk as in the functional mode, where
# removal there falls under the hold false path between the clocks. Its release edge on clk is not counted, so
# removal is not checked here either, and recovery keeps the bound of the port's budget. Those two flops are the
# only clk endpoints of ring_rst_n.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks clk]

# CLOCK CROSSINGS
# Shift holds every scan flop on its scan input, so the data inputs take no part in it. The functional paths
# between the two trees end on data inputs, and the functional mode bounds them as crossings, so their hold is not
# checked here. The scan hops between the trees end on scan inputs and lockup latches, and keep every check.
set core_data [get_pins -of_objects [all_registers -clock clk] -filter "lib_pin_name == D"]
set ring_data [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks ring_clk] -to $core_data
set_false_path -hold -from [get_clocks clk] -to $ring_data
