# ============================================================================
# grt.tcl
# Tile global route, antenna repair and fill
# ============================================================================

source flow/common/kit.tcl

set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_db build/mbf_tile/cts.odb
read_kit_libs $bank_sram
apply_kit_settings

set ::clock_tree_built 1
read_sdc constraints/mbf_tile/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay below TopMetal1, which carries the supply straps and pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 is reserved most, because a crowded Metal2 slows the detailed
# router more than any other layer here.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

pin_access
global_route -congestion_report_file build/mbf_tile/grt_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# The SRAM data inputs sit close to their 0.6 ns slew limit, and the slow
# corner is signed off with 12% more wire capacitance than nominal, so slew
# and load are repaired with a fifth to spare.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Plain fill only. The kit's decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

set report build/mbf_tile/grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
tee -file $report -append -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 3 >> $report

write_db build/mbf_tile/grt.odb
