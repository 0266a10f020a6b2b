include = "signoff/zbs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/zbs/synth.v"
def = "build/zbs/final.def"
gds = "build/zbs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zbs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
