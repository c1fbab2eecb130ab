# Wheatear-DPD metal-only ECO on eco3 of the one-lane macro (STATUS bit 4): the targets of the specification, unchanged (slow corner 1.08 V, 125 C with 5% OCV; hold also at fast), and eco2's goal on power at the workload
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this bound is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, set by the 512-word SRAMs
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# register ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# transmit capture from the actuator (adjacent)
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

# coefficient output to the actuator (adjacent)
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

# feedback capture from the observation receiver (across the die)
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 30

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

# sustained matrix build: ceil(152/lanes) passes of 512 cycles with no gap between passes, at most 520 cycles per term per lane
[[goal]]
figure = "build_cycles_per_term"
value = "bench_build_cycles * bench_lanes / 152"
max = 520

# outline fixed at RTL freeze from the 54% starting utilization: the L around the coefficient table, bounding box 2,300 x 1,126.44 um
[[goal]]
figure = "die_area_um2"
max = 2591000

# power at the testbench's sustained workload, typical corner: eco2 draws 18.16 mW, and the spare cells add only their leakage and the spare flops' clock pins
[[goal]]
figure = "power_mw"
max = 24.0
