# The 125 MHz grade: macros, modes, port budgets, crossings and inserted test logic,
# shared by the grade's layout and its ECO

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func_125mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# clock pins, from the chip's clock tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_8"

# resets and test pins on the west edge
[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# scan chains, 45% of the 8.000 ns period outside; the derivation is in constraints/shift.sdc
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# scan_en switches between shift and capture with the scan pins' share, for both clocks
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 18.0]

# functional ports keep their budgets in shift, at least those of the actuator ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

# Both resets are taken through two-flop synchronizers, the release and the assertion alike.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each into the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets released through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ctrl.core_ready", "u_core.u_ctrl.core_done", "u_core.u_ring.ack_clk", "u_core.u_ring.request"]
reason = "READY, DONE and the acknowledge into ring_clk, and the START request into clk, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ctrl.result_singular", "u_core.u_ctrl.result_lag", "u_core.u_ctrl.result_build_cycles"]
to = ["u_core.u_ring.copy_singular", "u_core.u_ring.copy_lag", "u_core.u_ring.copy_build_cycles"]
reason = "SINGULAR, LAG and BUILD_CYCLES settle 16 clk cycles before DONE rises and are copied on the rise of the synchronized DONE"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added by the layout flow after the floorplan"
