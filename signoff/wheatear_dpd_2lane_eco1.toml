# Pin-load ECO on the routed database of the two-lane derivative of release 1.1: a buffer beside every
# input pin whose load was over its bound, nothing else changed
include = ["signoff/wheatear_dpd_2lane_eco1.limits.toml", "signoff/wheatear_dpd_2lane.common.toml"]
design = "designs/wheatear_dpd_2lane.json"

[vars]
layout = "build/wheatear_dpd_2lane/eco1/final/wheatear_dpd_2lane.def"

# The equivalence checks compare the ECO's netlist with the released synthesis netlist and the RTL.
[files]
synth = "build/wheatear_dpd_2lane/flow/1_synth/wheatear_dpd_2lane.v"
def = "$layout"
gds = "build/wheatear_dpd_2lane/eco1/final/wheatear_dpd_2lane.gds"

[frozen]
start = "build/wheatear_dpd_2lane/flow/final/wheatear_dpd_2lane.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
# Filler cells are not counted as cells here, so the fillers that the buffers
# replace need no entry.
except = ["pin_eco_*", "clkbuf_0_ring_clk"]
reason = "the ECO adds one buffer beside each overloaded input pin (pin_eco_*); the ring_clk pin's buffer becomes the new root of its tree, so the old root clkbuf_0_ring_clk is driven by it in place of the pin"
