include = ["signoff/wheatear_dpd.limits.toml", "signoff/wheatear_dpd.common.toml"]
design = "design.json"

# -D layout=build/flow/3_place/wheatear_dpd.def runs the netlist checks on an earlier stage
[vars]
layout = "build/flow/final/wheatear_dpd.def"

[files]
synth = "build/flow/1_synth/wheatear_dpd.v"
def = "$layout"
gds = "build/flow/final/wheatear_dpd.gds"
