include = "signoff/baldachin_sfb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/baldachin_sfb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/baldachin_sfb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/baldachin_sfb/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]
