# ============================================================================
# place.tcl
# Tile placement, electrical repair and placed timing
# ============================================================================

source flow/common/kit.tcl

set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

open_stage build/mbf_tile/pdn.odb $bank_sram constraints/mbf_tile/func.sdc

set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pass-through register
# ----------------------------------------------------------------------------

# The pass-through flops are fixed at the centre of the band, each in the row
# nearest its pins, so the bus is half a tile long on either side in every
# tile. Neighbouring bits share a row, so they alternate between a slot west
# and a slot east of the centre line.
set site_width 0.48
set centre_x   [expr {floor([ord::dbu_to_microns [[$block getDieArea] xMax]] / 2 / $site_width) * $site_width}]

set bus {}
foreach bterm [$block getBTerms] {
    if {[string match pt_in_* [$bterm getName]]} {
        lappend bus [list [ord::dbu_to_microns [[$bterm getBBox] yCenter]] $bterm]
    }
}

set slot 0
foreach entry [lsort -real -index 0 $bus] {
    lassign $entry pin_y bterm
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set inst  [$iterm getInst]
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        set x     [expr {$slot % 2 ? $centre_x : $centre_x - $width}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            set half [expr {[ord::dbu_to_microns [$box dy]] / 2}]
            if {abs([ord::dbu_to_microns [$box yMin]] + $half - $pin_y) > $half} continue
            if {[ord::dbu_to_microns [$box xMin]] > $x || [ord::dbu_to_microns [$box xMax]] < $x + $width} continue
            $inst setOrient [$row getOrient]
            $inst setLocation [ord::microns_to_dbu $x] [$box yMin]
            $inst setPlacementStatus FIRM
            incr slot
            break
        }
    }
}
if {$slot != [llength $bus]} {
    error "only $slot of [llength $bus] pass-through flops were fixed"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Every port drives or is driven by one buffer next to its pin, so that a
# neighbour tile or the top sees a small fixed load.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Global placement draws a port buffer towards its loads, up to 638 um from
# its pin, and that wire then counts against the top's port budget. Each
# buffer is held in the row segment nearest its pin until the rest is
# placed, then legalized with the others.
set held {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_4"} continue

    set pin_x  [ord::dbu_to_microns [[$bterm getBBox] xCenter]]
    set pin_y  [ord::dbu_to_microns [[$bterm getBBox] yCenter]]
    set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set best   ""
    set reach  0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set xmin [ord::dbu_to_microns [$box xMin]]
        set xmax [expr {[ord::dbu_to_microns [$box xMax]] - $width}]
        set ymin [ord::dbu_to_microns [$box yMin]]
        set ymax [ord::dbu_to_microns [$box yMax]]
        set x    [expr {min(max($pin_x - $width / 2, $xmin), $xmax)}]
        set x    [expr {$xmin + floor(($x - $xmin) / $site_width) * $site_width}]
        set y    [expr {($ymin + $ymax) / 2}]
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $reach} {
            set best  [list $x $ymin [$row getOrient]]
            set reach $distance
        }
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "Port buffers    [llength $held] held at their pins"

# Logic fills about a fifth of the rows, so a target density of 0.6 lets each
# group pack close to the pins it serves and still leaves room for routing.
global_placement -timing_driven -routability_driven -density 0.60

# Spare islands over the band between the SRAM pairs, placed while the port
# buffers are still held so that no island lands on one. Repair and the
# tree add about a tenth to the cell area, so the islands take 1.1% here.
source flow/common/spares.tcl
set spare_share 0.011
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $bank_sram] getHeight]]
set core [$block getCoreArea]
add_spares [ord::dbu_to_microns [$core xMin]] [expr {[ord::dbu_to_microns [$core yMin]] + $sram_height}] \
    [ord::dbu_to_microns [$core xMax]] [expr {[ord::dbu_to_microns [$core yMax]] - $sram_height}]

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring_apart build/mbf_tile/place_mirror
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report build/mbf_tile/place_timing.rpt

report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
tee -file $report -append -quiet {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -corner slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 3 >> $report

# Hold at the SRAM inputs, in dlygate4sd3 cells. Those cells go in with the
# clock tree, so this only sizes the hold rows. Clocks are still ideal here,
# so the count is also taken with the SRAM clock 0.3 ns late. A cell delays
# 0.58 ns at the slow corner and 0.245 ns at the fast one, less 5% early.
set hold_report build/mbf_tile/place_hold.rpt
set delay_cell  [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_area  [expr {[ord::dbu_to_microns [$delay_cell getWidth]] * [ord::dbu_to_microns [$delay_cell getHeight]]}]
set sram_inputs [get_pins -hierarchical */u_macro/A_*]

set file [open $hold_report w]
puts $file "Skew(ns)  Pins  Cells  Area(um2)"
foreach skew {0.0 0.3} {
    set need {}
    foreach corner {slow fast} delay {0.55 0.23} {
        set paths [find_timing_paths -path_delay min -corner $corner -to $sram_inputs \
            -group_path_count 10000 -endpoint_path_count 1 -slack_max $skew]
        foreach path $paths {
            set pin   [get_full_name [get_property $path endpoint]]
            set cells [expr {int(ceil(($skew - [get_property $path slack]) / $delay))}]
            if {![dict exists $need $pin] || [dict get $need $pin] < $cells} {
                dict set need $pin $cells
            }
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $need]]
    puts $file [format "%-9.1f %5d %6d %10.0f" $skew [dict size $need] $total [expr {$total * $delay_area}]]
}
close $file

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# The scan inputs of the flops float until the chains are stitched, so they
# are the only unconstrained endpoints allowed here.
tee -variable setup_text -quiet {check_setup -unconstrained_endpoints -verbose}
set loose {}
foreach line [split $setup_text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && ![regexp {/(SCD|SCE)$} $pin]} {
        lappend loose $pin
    }
}
if {[llength $loose]} {
    error "[llength $loose] unconstrained endpoints, first [lrange $loose 0 4]"
}

# Stops on any cell or SRAM supply pin that the grid does not reach
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/mbf_tile/place.odb
