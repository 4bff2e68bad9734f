# ============================================================================
# vryheid_mbf_eco.toml
# Sign-off of the top after the GROUP_DONE change
# ============================================================================
include = "signoff/vryheid_mbf.limits.toml"
design  = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth.v"
odb   = "build/eco/final.odb"
gds   = "build/eco/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change on the release 1.1 top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/vryheid_mbf/final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
# The held layers: the change is wired on Metal1 to TopMetal1, and the
# TopMetal2 grid stays as released
layers = ["TopVia2", "TopMetal2"]
reason = "GROUP_DONE is wired from spare cells of the routed top, whose cells, fill, pins and TopMetal2 stay as released"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.req"]
modes  = ["func"]
reason = "APB request of the four-phase handshake, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.apb_ack"]
modes  = ["func"]
reason = "APB acknowledge of the four-phase handshake, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.req_addr", "u_apb_slave.req_wdata", "u_apb_slave.req_write"]
modes  = ["func"]
reason = "address, data and direction held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.apb_rdata", "u_registers.apb_error"]
modes  = ["func"]
reason = "read data and error held from before the acknowledge rises until the request falls"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's four chains are stitched after placement and join the tiles' chains to the die ports"
