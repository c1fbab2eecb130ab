# Wheatear-DPD scan mode, shift and capture at the tester's 25 MHz

# clocks
# The tester shifts both domains at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs
# test_mode hands rst_n and ring_rst_n straight to the registers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set clock_ports [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [delete_from_list [all_inputs] $clock_ports]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports fb_tready]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. The scan pins sit on the
# west edge beside the ring, and the chip routes them to its test controller
# the same way it routes the ring, at the same 25 MHz. We therefore give the
# outside the ring's share: 18 ns of the 40 ns period (45%) in and out, with
# a minimum of 0. That leaves 40 - 18 - 0.26 = 21.74 ns inside for an input
# buffer and the first scan mux, or the last flop and an output buffer (under
# 1.5 ns at the slow corner), so setup never binds here and hold does.
# Functional mode scales the same 45% to the clk period (3.9 ns).
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 18.0 $scan_clk_in
set_input_delay {*}$outside -min 0.0 $scan_clk_in
set_output_delay {*}$outside -max 18.0 $scan_clk_out
set_output_delay {*}$outside -min 0.0 $scan_clk_out
set_input_delay {*}$ring_outside -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# scan enable
# The tester switches scan_en between shift and capture at the shift rate,
# from the west edge beside the scan pins, so it gets their share of the
# period: 18 ns outside, with a minimum of 0. The remaining 21.74 ns must
# carry it through its buffer tree to every scan mux select, every clock
# gate's test enable and every SRAM access hold, in both directions.
# Chain 7's registers run on ring_clk, so the delay is given for both clocks.
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max 18.0 $scan_enable
set_input_delay {*}$outside -min 0.0 $scan_enable
set_input_delay {*}$ring_outside -max 18.0 -add_delay $scan_enable
set_input_delay {*}$ring_outside -min 0.0 -add_delay $scan_enable
# Each copy of the delay is timed in full at its own clock's registers. At the
# other clock's registers it would fall under the functional crossing bound
# below, so it is bounded by the shift period instead, which the tester holds
# scan_en for.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
# asynchronous to the capturing clock, no hold relation
set_false_path -hold -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
# asynchronous to the capturing clock, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]

# functional ports
# They carry nothing during shift, but keep their functional budgets so that
# every path from and to them stays timed.
set_input_delay {*}$outside -max 3.5 [get_ports {tx_tdata* tx_tvalid coef_tready}]
set_input_delay {*}$outside -min 0.0 [get_ports {tx_tdata* tx_tvalid coef_tready}]
set_output_delay {*}$outside -max 3.5 [get_ports {tx_tready coef_tdata* coef_tvalid coef_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {tx_tready coef_tdata* coef_tvalid coef_tlast}]
set_input_delay {*}$outside -max 4.3 [get_ports {fb_tdata* fb_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {fb_tdata* fb_tvalid}]
set_output_delay {*}$outside -max 4.3 [get_ports fb_tready]
set_output_delay {*}$outside -min 0.0 [get_ports fb_tready]
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# resets
# With test_mode high the resets bypass their synchronizers and reach every
# register's clear pin. The tester holds them released through shift, so they
# are bounded to half the shift period instead of timed to a clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous inputs, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# No chain crosses between the clocks. The functional crossings keep the
# bound of functional mode.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the START request, bounded as in functional mode
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
