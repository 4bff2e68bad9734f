# ============================================================================
# mbf_tile.toml
# Sign-off configuration of the element tile
# ============================================================================
include = "signoff/mbf_tile.limits.toml"
design  = "designs/mbf_tile.json"

[files]
synth = "build/mbf_tile/synth.v"
odb   = "build/mbf_tile/final.odb"
gds   = "build/mbf_tile/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Profile banks of the top, needed only by the testbench in which the tile
# is tested where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mbf_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mbf_tile/shift.sdc"]
