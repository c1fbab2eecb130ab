# Pin-load ECO on the routed database of release 1.0: a buffer beside every
# input pin whose load was over its bound, nothing else changed
include = ["signoff/wheatear_dpd_eco1.limits.toml", "signoff/wheatear_dpd.common.toml"]
design = "design.json"

[vars]
layout = "build/eco1/final/wheatear_dpd.def"

# The equivalence checks compare the ECO's netlist with the released synthesis netlist and the RTL.
[files]
synth = "build/flow/1_synth/wheatear_dpd.v"
def = "$layout"
gds = "build/eco1/final/wheatear_dpd.gds"

[frozen]
start = "build/flow/final/wheatear_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
# Filler cells are not counted as cells here, so the fillers that the buffers
# replace need no entry.
except = ["pin_eco_*", "clkbuf_0_clk"]
reason = "the ECO adds one buffer beside each overloaded input pin (pin_eco_*); the clk pin's buffer becomes the new root of its tree, so the old root clkbuf_0_clk is driven by it in place of the pin"
