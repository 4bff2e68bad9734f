# ============================================================================
# hold.tcl
# Hold repair on the trial route's extracted wires
# ============================================================================

source flow/common/kit.tcl

set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_db build/mbf_tile/grt.odb
read_kit_libs $bank_sram
apply_kit_settings

set ::clock_tree_built 1
read_sdc constraints/mbf_tile/func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The global route's estimate puts up to twice the extracted load on the
# long register outputs that feed the SRAM data inputs, so hold into the
# SRAMs reads up to 0.38 ns better there than on routed wires. Hold is
# therefore repaired again on the wires of a trial route.
read_spef build/mbf_tile/trial.spef

set report build/mbf_tile/hold.rpt
set file [open $report w]
puts $file "Hold on the trial route before repair, slow and fast"
close $file
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format slack_only -digits 3 >> $report
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------------

# The SRAM inputs allow 0.595 ns of slew at the slow corner. A placement
# buffer that lies far from its pin read below that on the global route and
# reached 0.647 ns at sign-off, where the capacitance is scaled by 1.12. A
# buffer that drives an SRAM input above 85% of the limit on the trial
# route's wires is therefore upsized to sg13g2_buf_4. A logic gate that
# drives one (an xnor2_1 120 um away reached 0.743 ns) gets a sg13g2_buf_4
# beside it for that pin alone.
set upsized 0
set added   0
foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin slew_max] < 0.85 * 0.5952} continue
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set cell   [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_buf_[12]$} $master]} {
            replace_cell $cell sg13g2_buf_4
            incr upsized
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            puts "Slew left       [get_full_name $pin], driven by $master"
        } else {
            # By the database's own instance: a name with escaped brackets
            # is not found by findInst.
            set box [[sta::sta_to_db_inst $cell] getBBox]
            insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $pin] \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name sram_drive_$added -net_name sram_drive
            incr added
        }
    }
}
puts "SRAM drivers    $upsized upsized, $added buffered"

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# repair_timing replaces the extracted wires by its own estimate after its
# first change, so the cells go in by hand. Each pass puts one delay cell in
# front of every endpoint that lacks 0.1 ns of hold at either corner. The
# margin covers the change from the trial route to the kept one (up to
# 50 ps seen) and the lower RC at which the fast corner is signed off. New
# wires carry no parasitics, which leaves the next pass pessimistic. An SRAM
# data input moved by 0.108 ns from the trial route to sign-off, where the
# SRAM branch and the register leaves part at the root, so SRAM inputs are
# held to 0.15 ns.
set margin      0.10
set sram_margin 0.15
set added  0
for {set pass 1} {$pass <= 4} {incr pass} {
    set short {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $sram_margin \
                -group_path_count 10000 -endpoint_path_count 1] {
            set pin  [get_property $path endpoint]
            set name [get_full_name $pin]
            if {[get_property $path slack] >= $margin && ![string match */u_macro/* $name]} continue
            dict set short $name $pin
        }
    }
    if {![dict size $short]} break

    dict for {name pin} $short {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0] slack]
        if {[llength [get_ports -quiet $name]] || $setup < 1.0} {
            puts "Hold left       $name, setup slack $setup ns"
            continue
        }
        insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
            -buffer_name hold_delay_$added -net_name hold_delay
        incr added
    }
}
puts "Delay cells     $added"

set file [open $report a]
puts $file "After $added delay cells, without parasitics on their wires"
close $file
foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format slack_only -digits 3 >> $report
}

detailed_placement
optimize_mirroring_apart build/mbf_tile/hold_mirror
check_placement -verbose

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

write_db build/mbf_tile/hold.odb
