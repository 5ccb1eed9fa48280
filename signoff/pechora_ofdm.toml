include = "signoff/pechora_ofdm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/pechora_ofdm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pechora_ofdm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pechora_ofdm/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pechora_ofdm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pechora_ofdm.shift.sdc"]
