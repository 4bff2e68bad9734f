# ============================================================================
# route.tcl
# Tile detailed route and antenna repair
# ============================================================================

read_db build/mbf_tile/hold.odb

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set report_drc build/mbf_tile/route_drc.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_drc \
    -droute_end_iter 64 \
    -verbose         1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A net that still breaks the ratio on its routed wires gets a diode. Fill
# has taken every free site, so it is lifted for the repair and put back
# before the tile is routed again. The diodes are placed legally by the
# repair itself. A detailed_placement here would leave the router some
# 55,000 markers to clear, although it moves no cell. Each new route can
# break the ratio on a net or two that met it before, so up to eight rounds
# are allowed. A net that is still over the ratio after two rounds had its
# diode routed around, so later rounds repair with a wider margin.
for {set round 1} {$round <= 8 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin [expr {$round <= 2 ? 20 : 50}]
    check_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report_drc \
        -droute_end_iter 64 \
        -verbose         1
}

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

check_placement -verbose

if {![design_is_routed]} {
    error "the tile has unrouted nets"
}
if {[check_antennas -report_file build/mbf_tile/route_antennas.rpt]} {
    error "antenna violations remain, see build/mbf_tile/route_antennas.rpt"
}

set markers [regexp -all -line {^\s*violation type:} [read [open $report_drc]]]
puts "Router markers  $markers"
if {$markers} {
    error "the router left $markers markers, see $report_drc"
}

write_db build/mbf_tile/route.odb
