# Power recovery ECO on the 125 MHz grade's routed database: each sample
# memory is enabled only in the build passes whose term reads it
include = ["signoff/wheatear_dpd_125mhz_eco2.limits.toml", "signoff/wheatear_dpd_125mhz.common.toml"]
design = "designs/wheatear_dpd_125mhz_eco2.json"

[vars]
layout = "build/wheatear_dpd_125mhz/eco2/final/wheatear_dpd_125mhz.def"

# The equivalence checks compare the ECO's netlist with the synthesis netlist
# of the patched RTL and with the patched RTL.
[files]
synth = "build/wheatear_dpd_125mhz_eco2/flow/1_synth/wheatear_dpd_125mhz.v"
def = "$layout"
gds = "build/wheatear_dpd_125mhz/eco2/final/wheatear_dpd_125mhz.gds"

[frozen]
start = "build/wheatear_dpd_125mhz/flow/final/wheatear_dpd_125mhz.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the build mask logic, a buffer on each mask and an AND gate at each memory enable pin group (eco2_*) on free sites, moves no placed cell and leaves the clock tree as it is; the logic changes by the patched RTL, so logic is not kept"
