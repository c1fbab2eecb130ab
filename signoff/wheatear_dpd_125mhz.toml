# The 125 MHz speed grade of the one-lane macro: a new layout of release 1.0's
# engine under its own cell name, in release 1.0's place in the chip
include = ["signoff/wheatear_dpd_125mhz.limits.toml", "signoff/wheatear_dpd_125mhz.common.toml"]
design = "designs/wheatear_dpd_125mhz.json"

# -D layout=build/wheatear_dpd_125mhz/flow/3_place/wheatear_dpd_125mhz.def runs the netlist checks on an earlier stage
[vars]
layout = "build/wheatear_dpd_125mhz/flow/final/wheatear_dpd_125mhz.def"

[files]
synth = "build/wheatear_dpd_125mhz/flow/1_synth/wheatear_dpd_125mhz.v"
def = "$layout"
gds = "build/wheatear_dpd_125mhz/flow/final/wheatear_dpd_125mhz.gds"

[frozen]
start = "build/flow/final/wheatear_dpd.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes release 1.0's place in the chip: the same outline, ports, pins and pin order, with a new layout inside"
