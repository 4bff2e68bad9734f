# ============================================================================
# pdn.tcl
# Tile power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

read_db build/mbf_tile/scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}     -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the tile's supply pins. The top reaches them from
# its TopMetal2 straps, so they run the full height of the tile.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Bank SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins. VDD! reaches only 38.8 um in
# from the pin edge, so the Metal5 pairs repeat every 15 um to land at least
# twice on it in either orientation.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
    -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 2.0

add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

write_db build/mbf_tile/pdn.odb
