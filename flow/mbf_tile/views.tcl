# ============================================================================
# views.tcl
# Abstract and timing model of the routed tile for one corner
# ============================================================================

source flow/common/kit.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)

read_db build/mbf_tile/$stage.odb
read_kit_libs RM_IHPSG13_1P_1024x64_c2_bm_bist [list $corner]
apply_kit_settings

# write_timing_model counts the clock port's driving cell into every arc,
# which would hide that much hold at the top. The constraints are read with
# their input drivers left out for that reason.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/mbf_tile/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Views of the placed tile let the top be placed before the tile is routed,
# with estimated wires and no clock tree.
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef build/mbf_tile/final.spef
} else {
    estimate_parasitics -placement
}

file mkdir build/mbf_tile/views
write_timing_model -library_name mbf_tile_$corner build/mbf_tile/views/mbf_tile_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/mbf_tile/views/mbf_tile.lef
}
