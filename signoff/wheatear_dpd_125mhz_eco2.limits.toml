# Wheatear-DPD power recovery ECO on the 125 MHz speed grade: the grade's targets, unchanged (slow corner 1.08 V, 125 C with 5% OCV; hold also at fast), and a goal on power at the workload
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this bound is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock of the speed grade, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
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

# an update in the same 105,984 cycles at 8.0 ns; no added latency
[[goal]]
figure = "update_time_us"
value = "bench_update_cycles * period_ns / 1000"
max = 850

# power at the testbench's sustained workload, typical corner: the grade draws 33.55 mW, and a build pass reads only the sample memories of its term
[[goal]]
figure = "power_mw"
max = 22.0
