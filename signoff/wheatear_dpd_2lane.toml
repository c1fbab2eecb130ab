include = ["signoff/wheatear_dpd_2lane.limits.toml", "signoff/wheatear_dpd_2lane.common.toml"]
design = "designs/wheatear_dpd_2lane.json"

# -D layout=build/wheatear_dpd_2lane/flow/3_place/wheatear_dpd_2lane.def runs the netlist checks on an earlier stage
[vars]
layout = "build/wheatear_dpd_2lane/flow/final/wheatear_dpd_2lane.def"

[files]
synth = "build/wheatear_dpd_2lane/flow/1_synth/wheatear_dpd_2lane.v"
def = "$layout"
gds = "build/wheatear_dpd_2lane/flow/final/wheatear_dpd_2lane.gds"
