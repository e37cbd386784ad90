include = "signoff/barreleye_rc.limits.toml"
design = "design.json"

[files]
synth = "build/barreleye_rc/1_synth.v"
odb = "build/barreleye_rc/6_final.odb"
gds = "build/barreleye_rc/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
