# ============================================================================
# trial.tcl
# Trial detailed route of the tile, for extraction only
# ============================================================================

source flow/common/kit.tcl

read_db build/mbf_tile/grt.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

detailed_route -droute_end_iter 64 -verbose 1

if {![design_is_routed]} {
    error "the trial route left nets unrouted"
}

# The wires serve only this extraction. The antenna repair and the route
# that is kept come after the hold repair.
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef build/mbf_tile/trial.spef
