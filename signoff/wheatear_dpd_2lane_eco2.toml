# Power recovery ECO on the two-lane derivative's eco1: each sample memory is
# enabled only in the build passes whose terms read it
include = ["signoff/wheatear_dpd_2lane_eco2.limits.toml", "signoff/wheatear_dpd_2lane.common.toml"]
design = "designs/wheatear_dpd_2lane_eco2.json"

[vars]
layout = "build/wheatear_dpd_2lane/eco2/final/wheatear_dpd_2lane.def"

# The equivalence checks compare the ECO's netlist with the synthesis netlist
# of the patched RTL and with the patched RTL.
[files]
synth = "build/wheatear_dpd_2lane_eco2/flow/1_synth/wheatear_dpd_2lane.v"
def = "$layout"
gds = "build/wheatear_dpd_2lane/eco2/final/wheatear_dpd_2lane.gds"

[frozen]
start = "build/wheatear_dpd_2lane/eco1/final/wheatear_dpd_2lane.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the build mask logic, a buffer on each mask and an AND gate at each memory enable pin group (eco2_*) on free sites, moves no placed cell and leaves the clock tree as it is; the logic changes by the patched RTL, so logic is not kept"
