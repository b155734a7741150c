include = "signoff/cck_demod.limits.toml"
design = "design.json"
# about 34,000 cells and four SRAMs: every tool gets three times its time-out
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/cck_demod/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cck_demod/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cck_demod/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/cck_demod.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/cck_demod.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
