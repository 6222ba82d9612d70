include = "signoff/malambo.limits.toml"
name = "malambo"
design = "design.json"

[files]
synth = "build/flow/synth/malambo_chip.v"
odb = "build/flow/final/malambo_chip.odb"
gds = "build/flow/final/malambo_chip.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
