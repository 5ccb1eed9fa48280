include = "signoff/pechora_ofdm.limits.toml"
design = "design.json"
# 32,000 cells and eight SRAMs: every tool gets three times its usual time
patience = 3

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

# Scan chains are stitched by location after the first placement; the RTL
# holds the scan ports with scan_out tied low. scan_en is low in functional use.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, after synthesis"

# scan data ports: the shift budget of the project's tester, in both modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20
