# ============================================================================
# finish.tcl
# Final tile database, netlist and extracted timing
# ============================================================================

source flow/common/kit.tcl

set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_db build/mbf_tile/route.odb
read_kit_libs $bank_sram
apply_kit_settings

global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# These are written ahead of extraction, which drops the router's patches
# from the database.
write_db      build/mbf_tile/final.odb
write_def     build/mbf_tile/final.def
write_verilog build/mbf_tile/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/mbf_tile/func.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef build/mbf_tile/final.spef
read_spef  build/mbf_tile/final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report build/mbf_tile/final_timing.rpt

report_tns -max -digits 3 > $report
report_tns -min -digits 3 >> $report
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format slack_only -digits 3 >> $report
    report_clock_latency -scenes $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 \
    -fields {fanout cap slew} -digits 3 >> $report

# Cells without fill, whose count and area the run table records
set cells 0
set area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]] || [$master isBlock]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set file [open $report a]
puts $file [format "Cells %d, cell area %.0f um2" $cells $area]
close $file
tee -file $report -append -quiet {report_design_area}
