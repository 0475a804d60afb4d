include = "signoff/nbfe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/nbfe/1_synth.v"
odb = "build/flow/results/nbfe/6_final.odb"
gds = "build/flow/results/nbfe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbfe_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/nbfe_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties scan_out low"
