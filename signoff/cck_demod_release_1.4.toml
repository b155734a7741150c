include = "signoff/cck_demod.limits.toml"
design = "eco/design.json"
# about 34,000 cells and four SRAMs: every tool gets three times its time-out
patience = 3

# RELEASE 1.4 AS REFERENCE
# Run with --only equiv (make release-1.4-equiv). The crossings, supply
# feeds, decks, goals, views and faults of signoff/cck_demod.toml are not
# repeated here, because equiv reads none of them. No register moves between
# the releases, so nothing is listed as retimed.
[vars]
layout = "build/flow/results/ihp-sg13g2/cck_demod/fill"                        # release 2.0's final layout
reference = "build/flow/results/ihp-sg13g2/cck_demod/metal_eco/1_2_yosys.v"   # release 1.4's RTL, synthesised

[files]
synth = "$reference"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_core to pclk, added by the flow's stitching"

[[allow]]
what = "unread_input"
names = ["apb_wdata"]
reason = "only CTRL [2:0] and ABORT [0] are writable; the other write-data bits are ignored, as the register map states"
