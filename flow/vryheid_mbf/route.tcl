# ============================================================================
# route.tcl
# Detailed route and extraction of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/grt.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/closing.tcl

set reports $build/reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

route_with_diodes $reports/route_drc.rpt

check_placement -verbose
if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
  error "route: antenna violations remain, see $reports/route_antennas.rpt"
}

write_db $build/route.odb

# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef $build/route.spef
