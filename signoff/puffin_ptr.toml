include = "signoff/puffin_ptr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/puffin_ptr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puffin_ptr_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
