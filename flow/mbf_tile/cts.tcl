# ============================================================================
# cts.tcl
# Tile clock tree, timing and hold repair
# ============================================================================

source flow/common/kit.tcl

set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_db build/mbf_tile/stitch.odb
read_kit_libs $bank_sram
read_sdc constraints/mbf_tile/func.sdc
apply_kit_settings

set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's Liberty limits every pin to a fanout of 8, clock nets included,
# so leaf clusters hold at most eight sinks. Dummy loads are left out,
# because with two corners loaded the tree builder finds no layout for them
# and stops (CTS-0118).
clock_tree_synthesis -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers     200 \
    -repair_clock_nets \
    -dont_use_dummy_load

# The tree builder takes sg13g2_buf_16 for every stage. A leaf drives at most
# eight registers within 60 um, so the register tree's leaves are cut to
# sg13g2_buf_4 and its inner stages to sg13g2_buf_8, which saves 9,600 um2.
# The root and the SRAM tree keep sg13g2_buf_16, so the SRAMs stay clocked
# ahead of the registers.
set leaves {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name]} {
        replace_cell $name sg13g2_buf_4
        lappend leaves $name
    } elseif {[string match clkbuf_*_clk_regs $name] && $name ne "clkbuf_0_clk_regs"} {
        replace_cell $name sg13g2_buf_8
    }
}

# The tree builder hangs a few registers on the nets of its last inner
# stage, beside the leaf buffers there, so they lie one stage ahead of the
# rest (0.13 ns at the slow corner). Each gets a leaf buffer of its own.
set strays 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_*_clk_regs [[$driver getInst] getName]]
        || [string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clock_stray_$strays -net_name clock_stray_net_$strays
        [$iterm getNet] setSigType CLOCK
        incr strays
    }
}
puts "Stray registers $strays given a leaf buffer"

# A leaf sg13g2_buf_4 took from 0.125 to 0.21 ns at the slow corner, the
# longest on rows of read registers along an SRAM edge. A leaf over
# 0.16 ns becomes sg13g2_buf_8, which narrows the spread of the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max > /dev/null
proc rise_arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    return [expr {[dict get $times clk slow] * 1e9}]
}
set upsized 0
foreach name $leaves {
    if {[rise_arrival $name/X] - [rise_arrival $name/A] > 0.16} {
        replace_cell $name sg13g2_buf_8
        incr upsized
    }
}
puts "Leaf buffers    $upsized of [llength $leaves] upsized"

estimate_parasitics -placement
detailed_placement

# Port delays count from the mean arrival at the registers, which only a
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/mbf_tile/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100

# The rows along the SRAM pin edges were kept free of logic for the delay
# cells of SRAM input hold, up to 1.0 ns a pin at the slow corner. Their
# soft blockages are removed, so the repair can fill them.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring_apart build/mbf_tile/cts_mirror
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report build/mbf_tile/cts_timing.rpt

report_clock_skew -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
tee -file $report -append -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 \
    -fields {fanout cap slew} -digits 3 >> $report

write_db build/mbf_tile/cts.odb
