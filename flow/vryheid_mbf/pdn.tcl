# ============================================================================
# pdn.tcl
# Power grid of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/scan.odb
source [file dirname [info script]]/load.tcl

set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Strap positions
# ============================================================================

# Metal4 straps join the rails to TopMetal2. The pairs are spread so that the
# first and the last sit in the west and east margin rows, which have no
# other way up.
set west_row $die_w
set east_row $die_w
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    set box [$inst getBBox]
    set west_row [expr {min($west_row, [$box xMin] / double($dbu))}]
    set east_row [expr {min($east_row, $die_w - [$box xMax] / double($dbu))}]
  }
}

set m4_w       1.2
set m4_gap     1.0
set pair_w     [expr {2 * $m4_w + $m4_gap}]
set first_pair [expr {round(($west_row - $pair_w) / 2.0 / 0.48) * 0.48}]
set last_pair  [expr {round(($die_w - ($east_row + $pair_w) / 2.0) / 0.48) * 0.48}]
set pairs      [expr {round(($last_pair - $first_pair) / 37.8)}]
set m4_pitch   [expr {round(($last_pair - $first_pair) / $pairs * 100) / 100.0}]

# The first TopMetal2 pair lies over the south margin row. A wider pair there
# reaches the tile edge, and pdngen then drops its vias to Metal4.
set tm2_w      3.0
set tm2_gap    4.0
set tm2_offset 2.0

# ============================================================================
# Standard cell grid
# ============================================================================

# TopMetal1 stays free for signals outside the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width $m4_w -spacing $m4_gap \
  -pitch $m4_pitch -offset $first_pair
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_w -spacing $tm2_gap \
  -pitch 75.6 -offset $tm2_offset

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# ============================================================================
# Tiles
# ============================================================================

# Each tile brings its own grid with its supply pins on TopMetal1, which the
# TopMetal2 straps of the top cross.
define_pdn_grid -name tiles -macro -cells mbf_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {TopMetal1 TopMetal2}

# ============================================================================
# Profile SRAMs
# ============================================================================

# The SRAM supply pins run upright on Metal4. Metal5 stripes cross them, and
# TopMetal1 stripes over each SRAM carry them up to TopMetal2.
define_pdn_grid -name srams -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo 2.0
add_pdn_stripe -grid srams -layer Metal5    -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid srams -layer TopMetal1 -width 2.2 -spacing 2.0 -pitch 37.8 -offset 10.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: $net has shapes that do not reach its pins"
  }
}

write_db $build/pdn.odb
