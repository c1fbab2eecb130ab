# Wheatear-DPD 125 MHz speed grade, functional mode
#
# The grade's clk period is 8.000 ns. Every figure below that follows the
# period is derived from it: the crossings' one-period bounds and the scan
# ports' 45% of a period outside. The port budgets are the chip's own delays
# outside the macro and stay in ns, as in release 1.0. The shift mode's
# constraints (constraints/shift.sdc) are those of release 1.0.
set period 8.000
set scan_share [expr {0.45 * $period}]

# clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs
# The flow exports FLOW_SCAN_FREE=1 to leave both inputs free, so that shift
# paths through the scan muxes are sized and hold-repaired with the rest.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # reset synchronizers in use in functional operation
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set clock_ports [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [delete_from_list [all_inputs] $clock_ports]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports fb_tready]

# on-chip variation
# The SRAMs have slow and fast views, so the same derates cover them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# transmit capture
set_input_delay {*}$outside -max 3.5 [get_ports {tx_tdata* tx_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {tx_tdata* tx_tvalid}]
set_output_delay {*}$outside -max 3.5 [get_ports tx_tready]
set_output_delay {*}$outside -min 0.0 [get_ports tx_tready]

# feedback capture
set_input_delay {*}$outside -max 4.3 [get_ports {fb_tdata* fb_tvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {fb_tdata* fb_tvalid}]
set_output_delay {*}$outside -max 4.3 [get_ports fb_tready]
set_output_delay {*}$outside -min 0.0 [get_ports fb_tready]

# coefficient stream
set_input_delay {*}$outside -max 3.5 [get_ports coef_tready]
set_input_delay {*}$outside -min 0.0 [get_ports coef_tready]
set_output_delay {*}$outside -max 3.5 [get_ports {coef_tdata* coef_tvalid coef_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {coef_tdata* coef_tvalid coef_tlast}]

# register ring
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# scan ports
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. The outside gets the 45%
# of the period that shift mode gives it (constraints/shift.sdc), 3.6 ns of
# the clk period here, so scan_out stays timed and the flow repairs the shift
# paths at the functional clocks.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_share $scan_clk_in
set_input_delay {*}$outside -min 0.0 $scan_clk_in
set_output_delay {*}$outside -max $scan_share $scan_clk_out
set_output_delay {*}$outside -min 0.0 $scan_clk_out
set_input_delay {*}$ring_outside -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# scan enable in the flow
# Shift mode gives scan_en 18 ns of the 40 ns period outside, for both clocks
# (constraints/shift.sdc). The flow times it here at the same 45% of the clk
# period (3.6 ns), so that its buffer tree is built and repaired for setup and
# hold with a margin over shift, and at 18 ns for chain 7 on ring_clk.
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
  set scan_enable [get_ports scan_en]
  set_input_delay {*}$outside -max $scan_share $scan_enable
  set_input_delay {*}$outside -min 0.0 $scan_enable
  set_input_delay {*}$ring_outside -max 18.0 -add_delay $scan_enable
  set_input_delay {*}$ring_outside -min 0.0 -add_delay $scan_enable
  # the other clock's registers get the shift period, as in shift mode
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
  # asynchronous to the capturing clock, no hold relation
  set_false_path -hold -from [get_clocks clk] -through $scan_enable -to [get_clocks ring_clk]
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
  # asynchronous to the capturing clock, no hold relation
  set_false_path -hold -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks clk]
}

# resets
# rst_n and ring_rst_n are asynchronous and reach only the first flop of their
# two-flop synchronizers. The bound keeps each synchronizer by its pin.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous inputs, no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# The clocks are asynchronous. Every crossing ends on a two-flop synchronizer,
# or on the ring's copy of the results, which the synchronized DONE loads.
# One clk period, 8.000 ns, bounds each path, so the copied word arrives within one cycle.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The START request enters a two-flop synchronizer on clk, bounded as above.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
