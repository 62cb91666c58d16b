include = "signoff/huacho_ccf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/huacho_ccf/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/huacho_ccf/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/huacho_ccf/base/6_final.gds"

# kit corners, with the pad cells' Liberty beside the standard cells'
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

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

# result pads into the board's 10 pF, beyond their Liberty limit of 2.6 pF but inside their tables (30 pF)
[[timing.macro_pin]]
name = ["u_pad_result_clk/pad", "u_pad_result_valid/pad", "u_pad_result_data_*/pad"]
reason = "the interface drives a 10 pF board load, which the output pad's delay tables cover up to 30 pF"

# scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "the chains exist only after layout and leave on the result pads, which scan_mode hands to them, so both are held low to compare the functional design"
