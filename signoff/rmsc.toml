# ===========================================================================
# rmsc.toml : sign-off configuration of rmsc, stepping A
# ===========================================================================

include = "signoff/rmsc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rmsc/synth/rmsc.v"
odb = "build/rmsc/final/rmsc.odb"
gds = "build/rmsc/final/rmsc.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rmsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmsc_shift.sdc"]
