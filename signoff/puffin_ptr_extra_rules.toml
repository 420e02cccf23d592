include = ["signoff/puffin_ptr.limits.toml"]
name = "puffin_ptr_extra_rules"
design = "design.json"
patience = 3

# The kit's extra DRC rules on revision A's layout. make drc-extra runs only the drc check of this
# configuration, outside make signoff, and make drc-extra-revb runs it with flow = build/revb, on
# revision B's layout; the drc check reads only the database and the GDS.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/puffin_ptr_func.sdc"]

# DECKS
[decks]
extra_rules = true
