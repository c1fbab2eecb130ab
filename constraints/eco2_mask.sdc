# eco2's mask logic alone, between the sequencer and the memory enable gates

# clock, at the design's period (8.695 ns, or 8.000 ns for the 125 MHz grade)
create_clock -name clk -period $::env(ECO2_PERIOD)
set_clock_uncertainty -setup 0.26 [get_clocks clk]

# The inputs come from the state and base registers, whose clock arrives
# about 0.57 ns after the memories' and whose outputs settle about 0.75 ns
# later. Each output goes on through a wire to its memory and an enable gate
# (about 0.6 ns) to a macro pin with 0.51 ns of setup, and keeps the one-lane
# macro's worst slack of 0.697 ns in hand, the highest of the three bases.
set_driving_cell -lib_cell sg13g2_sdfrbpq_1 -pin Q [all_inputs]
set_input_delay -clock clk 1.32 [all_inputs]
set_output_delay -clock clk 1.81 [all_outputs]

# wire to the farthest memory
set_load 0.11 [all_outputs]
