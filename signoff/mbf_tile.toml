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
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/mbf_bank_model.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mbf_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mbf_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the tile, set once from the worst flat context
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["adc_data*"]
modes     = ["func"]
input_ns  = [0.0, 4.7]

[[timing.port]]
name      = ["tx_code*"]
modes     = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["pt_in_*"]
modes     = ["func"]
input_ns  = [0.0, 5.5]

[[timing.port]]
name      = ["pt_out_*"]
modes     = ["func"]
output_ns = [0.0, 5.2]

[[timing.port]]
name      = ["seq_*", "dly_*"]
modes     = ["func"]
input_ns  = [0.0, 0.6]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 2.7]

[[timing.port]]
name      = ["sum_*"]
modes     = ["func"]
output_ns = [0.0, 5.8]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 5.8]

[[timing.port]]
name      = ["adc_data*"]
modes     = ["shift"]
input_ns  = [0.0, 16.8]

[[timing.port]]
name      = ["tx_code*"]
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = ["pt_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.6]

[[timing.port]]
name      = ["pt_out_*"]
modes     = ["shift"]
output_ns = [0.0, 16.3]

[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 19.3]

[[timing.port]]
name      = ["scan_en", "scan_mode", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 18.1]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 17.3]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Scan and structure
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the two scan chains are stitched after placement; scan_mode is in the RTL and compared as written"

[[allow]]
what   = "unread_input"
names  = ["dly_code[0]", "dly_code[1]", "dly_code[8]", "dly_code[9]", "dly_code[16]", "dly_code[17]", "dly_code[24]", "dly_code[25]"]
reason = "the fine phase keeps only the upper FINE_BITS of code[4:0], so the two lowest bits of each delay byte are dropped at the tile's port"
