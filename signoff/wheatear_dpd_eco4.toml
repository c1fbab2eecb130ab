# Metal-only change on eco3: STATUS bit 4 (LAG_LIMIT) from spare cells beside
# the ring node, with no base layer changed
include = ["signoff/wheatear_dpd_eco4.limits.toml", "signoff/wheatear_dpd.common.toml"]
design = "designs/wheatear_dpd_eco4.json"

# The equivalence checks compare the ECO's netlist with the synthesis netlist
# of eco4's patched RTL and with that RTL.
[files]
synth = "build/wheatear_dpd_eco4/flow/1_synth/wheatear_dpd.v"
def = "build/eco4/final/wheatear_dpd.def"
gds = "build/eco4/final/wheatear_dpd.gds"

# The signal metals and their vias are left out of layers, since every net
# that the change reconnects is routed again on them; base_layers holds the
# cells and fill, and the GDS comparison the rest.
[frozen]
start = "build/eco3/final/wheatear_dpd.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change: ten spare cells beside the ring node are reconnected by new wires on Metal1 to Metal5, and no cell, fill, supply wire or clock net changes"
