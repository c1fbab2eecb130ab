# Wheatear-DPD power recovery ECO on eco1 of the two-lane derivative: the targets of the specification at two lanes, unchanged (slow corner 1.08 V, 125 C with 5% OCV; hold also at fast), and a goal on power at the workload
kind = "block"
kit = "ihp-sg13g2"

# the specification's 32,000 cells were planned at two lanes (35,479 at the trial synthesis); this bound is twice the plan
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

# the derivative's figures come from the two-lane top
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

# the derivative's outline at freeze: 2,300 x 1,205.82 um bounding box (2,773,386 um2) of the L at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2774000

# power at the testbench's sustained workload, typical corner: the derivative's eco1 draws 35.37 mW, and a build pass reads only the sample memories of its two terms
[[goal]]
figure = "power_mw"
max = 28.0
