include = "signoff/sanya_bfrx.limits.toml"
design = "design.json"

[files]
synth = "build/sanya_bfrx/synth/synth.v"
odb = "build/sanya_bfrx/final/final.odb"
gds = "build/sanya_bfrx/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]
