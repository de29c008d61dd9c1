# Sign-off configuration of the dpi block, base revision

include = "signoff/dpi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/dpi/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/dpi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/dpi/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dpi.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpi.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpi.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
