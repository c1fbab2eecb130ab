include = "signoff/wheatear_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/wheatear_dpd.v"
def = "build/flow/final/wheatear_dpd.def"
gds = "build/flow/final/wheatear_dpd.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
