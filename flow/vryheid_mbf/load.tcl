# ============================================================================
# load.tcl
# Views, corners and database of a vryheid_mbf stage
# ============================================================================

source flow/common/kit.tcl

set build      build/vryheid_mbf
set srams      RM_IHPSG13_1P_256x32_c2_bm_bist
set tile_views build/mbf_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_kit_lefs $srams
  read_lef $tile_views/mbf_tile.lef
}

# The tile is timed by its own model at each corner
read_kit_libs $srams
foreach corner {slow fast} {
  read_liberty -corner $corner $tile_views/mbf_tile_$corner.lib
}

if {![info exists stage_input]} {
  read_verilog $build/synth.v
  link_design vryheid_mbf
}

read_sdc constraints/vryheid_mbf/func.sdc
apply_kit_settings

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
