# ============================================================================
# vryheid_mbf.toml
# Sign-off configuration of the top level
# ============================================================================
include = "signoff/vryheid_mbf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/vryheid_mbf/synth.v"
odb   = "build/vryheid_mbf/final.odb"
gds   = "build/vryheid_mbf/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "mbf_tile"
lef  = "build/mbf_tile/views/mbf_tile.lef"
gds  = "build/mbf_tile/final.gds"
lib  = { slow = "build/mbf_tile/views/mbf_tile_slow.lib", typical = "build/mbf_tile/views/mbf_tile_typ.lib", fast = "build/mbf_tile/views/mbf_tile_fast.lib" }
report = "build/signoff/mbf_tile/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vryheid_mbf/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vryheid_mbf/shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["trigger"]
modes  = ["func"]
reason = "asynchronous firing trigger from the probe controller"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, synchronized at assertion and release"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through a synchronizer"
