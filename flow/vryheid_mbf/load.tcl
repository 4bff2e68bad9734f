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

# A stage reads the functional constraints unless it names others
if {![info exists top_sdc]} {
  set top_sdc constraints/vryheid_mbf/func.sdc
}
read_sdc $top_sdc
apply_kit_settings

# The platform's clock wire estimate of 2.49 ohm/um put the top's registers
# 0.36 ns late on average and the stations up to 0.7 ns late against the
# extracted tree of run R9, which runs mostly on Metal3 and Metal5. The tree
# was then balanced and hold-repaired against clock arrivals that routing
# never gave. At 0.5 ohm/um the estimate read the registers' mean arrival
# within 7 ps of extraction at the slow corner and 6 ps at the fast one.
set_wire_rc -clock -resistance 0.5e-3 -capacitance 1.73e-4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
