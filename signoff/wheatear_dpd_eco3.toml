# Spare cells on eco2's routed database: 44 groups of unconnected cells with
# tied inputs, for later changes in metal
include = ["signoff/wheatear_dpd_eco3.limits.toml", "signoff/wheatear_dpd.common.toml"]
design = "designs/wheatear_dpd_eco2.json"

[vars]
eco = "build/eco3"

# The spare cells drive nothing, so the layout is compared with the synthesis
# netlist of eco2's patched RTL and with that RTL.
[files]
synth = "build/wheatear_dpd_eco2/flow/1_synth/wheatear_dpd.v"
def = "$eco/final/wheatear_dpd.def"
gds = "$eco/final/wheatear_dpd.gds"

[frozen]
start = "build/eco2/final/wheatear_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the ECO adds spare-cell groups (spare_*) on free sites and moves no placed cell; clock_tree lists every cell with a clock pin, so the spare flops show as added there whether their clocks are tied or on a leaf, and only they are excepted"
