# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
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
# scan_en is static in the functional mode. The hops of the scan chains stay timed, because the scan flops' checks on
# their scan inputs carry no condition on the enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# LOOKUP PORT (clk, 420 ps outside)
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 420 [get_ports {lk_valid lk_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lk_valid lk_data[*]}]
set_output_delay {*}$core -max 420 [get_ports lk_ready]
set_output_delay {*}$core -min 0 [get_ports lk_ready]

# FILL COMPLETION PORT (clk, 480 ps outside)
set_input_delay {*}$core -max 480 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 480 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# DESCRIPTOR PORT (clk, 500 ps outside)
set_output_delay {*}$core -max 500 [get_ports {hit_valid hit_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core -max 500 [get_ports hit_ready]
set_input_delay {*}$core -min 0 [get_ports hit_ready]

# BACKEND PORT (clk, 560 ps outside)
set_output_delay {*}$core -max 560 [get_ports {be_valid be_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {be_valid be_data[*]}]
set_input_delay {*}$core -max 560 [get_ports be_ready]
set_input_delay {*}$core -min 0 [get_ports be_ready]

# SCAN PORTS (clk, 40 % outside)
# The chains carry no data in this mode, but the ports keep a budget so that no path from or to them is left untimed.
set_input_delay {*}$core -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RING PORTS (ring_clk, 4000 ps outside)
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS (clk and ring_clk, 560 ps and 4000 ps outside)
# rst_n and ring_rst_n assert asynchronously at the pin and reach only the clear inputs of their two-flop reset
# synchronizers. Each is released by a register on its own clock and must meet recovery and removal at the
# synchronizer, so that the first rising edge with the pin high is the edge at which the synchronizer leaves reset.
set_input_delay {*}$core -max 560 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# ring_rst_n also reaches a second two-flop synchronizer, on clk, whose output clears the flush tag together with the
# core reset. Its release there is asynchronous to clk and the two flops resolve it. The path is bounded to 100 ps
# after the 4000 ps that the ring reset has outside, counted like any path between the clocks from ring_clk's edge
# at its registers to clk's at the synchronizer, about 370 ps later at the slow corner. The release then reaches
# both flops well within a clk cycle. Those two flops are the only clk endpoints of ring_rst_n, so the exception
# names the clock, and the clock latencies stay in it, so that the block's timing views give the same arc.
set_max_delay 4100 -from [get_ports ring_rst_n] -to [get_clocks clk]

# CLOCK CROSSINGS
# The ring interface crosses between ring_clk and clk by a request and acknowledge handshake through two-flop
# synchronizers, with the data held stable until the acknowledge returns. One clk period bounds every crossing path in
# both directions, so the data settles before its request leaves the synchronizer. Hold is not checked across.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
