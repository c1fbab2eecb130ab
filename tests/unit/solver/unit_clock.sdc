# clock of the solver's unit synthesis checks
# UNIT_PERIOD tightens the clock to show how much margin is left.
if {[info exists ::env(UNIT_PERIOD)]} {
  set period $::env(UNIT_PERIOD)
} else {
  set period 8.695
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Operands arrive from the solver's registers through its muxes, and the
# matrix SRAM samples its address and data pins near the edge.
set_input_delay 1.0 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 1.5 -clock clk [all_outputs]
