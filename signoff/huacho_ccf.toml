include = "signoff/huacho_ccf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/huacho_ccf/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/huacho_ccf/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/huacho_ccf/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
