include = ["signoff/beq.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/beq/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/beq/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/beq/base/6_final.gds"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/power_sources.toml"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/beq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beq_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"
