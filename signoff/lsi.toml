# ============================================================================
# lsi.toml : sign-off configuration of the lsi block
# ============================================================================

include = "signoff/lsi.limits.toml"
design  = "design.json"

[files]
synth = "build/lsi/1_synth.v"
odb   = "build/lsi/6_final.odb"
gds   = "build/lsi/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lsi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lsi_shift.sdc"]
