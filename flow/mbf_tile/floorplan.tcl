# ============================================================================
# floorplan.tcl
# Tile outline, bank SRAM corners, rows and keep-outs
# ============================================================================

source flow/common/kit.tcl

set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_kit_lefs $bank_sram
read_kit_libs $bank_sram
read_verilog build/mbf_tile/synth.v
link_design mbf_tile
read_sdc constraints/mbf_tile/func.sdc
apply_kit_settings

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sizes from the netlist
# ----------------------------------------------------------------------------

set sram_master [$db findMaster $bank_sram]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set registers  0
set banks      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend banks $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Scan replacement comes after sizing, so each flop is counted at the
    # size of its scan twin.
    set twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        incr registers
        set wider     [ord::dbu_to_microns [expr {[$twin getWidth] - [$master getWidth]}]]
        set scan_area [expr {$scan_area + $wider * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width   0.48
set row_height   3.78
# The specification asks for 52% and the sign-off limit accepts 51.0% to
# 52.0% routed. The core is sized for 51.7%, so that the spread between
# rebuilds (about 0.1 point, from the count of hold and repair cells) stays
# inside that window. Rows come in steps of 0.27 point.
set utilization  0.517

# Growth after synthesis by class of cell, from the routed tile of run R8
# with the clock tree of sg13g2_buf_8 and sg13g2_buf_4 stages. The core is
# sized for the routed tile, so ties and placement buffers, the clock tree,
# hold delay cells and the repair after the tree are all counted here.
set place_growth   0.095  ;# ties and placement buffers, of the synthesized cells
set repair_growth  0.0145 ;# repair and antenna cells after the tree, likewise
set clock_per_sink 4.42   ;# clock tree um2 a register
set hold_per_bank  3470.0 ;# hold delay cells um2 a bank SRAM, at 0.15 ns SRAM-input margin
set spare_share    0.011  ;# spare islands, of the cell area at placement (place.tcl)

# The gap between the west and east SRAM pairs is the only vertical corridor,
# so it is sized to hold every north pin at three Metal4 tracks, one pitch
# more for the centred clock pin, and a routing keep-out along each SRAM side.
set pin_pitch      1.44
set side_keepout   10.0
set north_pins     0
foreach bterm [$block getBTerms] {
    if {![regexp {^(adc_data|tx_code|pt_in_|pt_out_)} [$bterm getName]]} {
        incr north_pins
    }
}
set gap_width  [expr {($north_pins + 1) * $pin_pitch + 2 * $side_keepout}]
set core_width [expr {ceil((2 * $sram_width + $gap_width) / $site_width) * $site_width}]

# hold_per_bank was 2975 um2 when the SRAM inputs were held to 0.10 ns and
# no spares were placed. Run R23 routed 267,417 um2 of cells against an
# estimate of 262,775 um2: the spare islands took about 2,650 um2 and the
# wider SRAM hold margin the other 1,990 um2, about 500 um2 a bank.
set placed_area [expr {$cell_area * (1.0 + $place_growth) + $scan_area}]
set routed_area [expr {$cell_area * (1.0 + $place_growth + $repair_growth) + $scan_area \
    + $registers * $clock_per_sink + [llength $banks] * $hold_per_bank \
    + $spare_share * $placed_area}]
set core_area   [expr {($routed_area + $macro_area) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set band_height [expr {$core_height - 2 * $sram_height}]

puts [format "Tile cells      %10.0f um2 (scan twins add %.0f um2)" $cell_area $scan_area]
puts [format "Routed estimate %10.0f um2 for %d registers" $routed_area $registers]
puts [format "Tile macros     %10.0f um2" $macro_area]
puts [format "Estimated use   %.2f%% routed" \
    [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Tile core       %.2f x %.2f um, band %.2f um, gap %.2f um" \
    $core_width $core_height $band_height [expr {$core_width - 2 * $sram_width}]]

# A margin of eight sites and one row keeps the outer supply rails and the
# edge pins inside the die.
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set die_width  [expr {$core_width  + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cell grid, which the platform's pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Bank SRAMs
# ----------------------------------------------------------------------------

# Elements 0 and 1 take the west column and 2 and 3 the east one, even
# elements in the south. The north pair stays in R0 and the south pair is
# mirrored, so every pin edge faces the central band. The SRAM pin pitch
# does not match the tracks, so the macros are placed exactly.
foreach inst $banks {
    regexp {g_element\\?\[(\d+)\\?\]} [$inst getName] -> element
    set east  [expr {$element / 2}]
    set north [expr {$element % 2}]
    set x [expr {$margin_x + ($east  ? $core_width  - $sram_width  : 0)}]
    set y [expr {$margin_y + ($north ? $core_height - $sram_height : 0)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [expr {$north ? "R0" : "MX"}] -exact
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows end a routing keep-out short of every SRAM. Two rows at the pin edge
# leave Metal3 tracks for the escape of about 350 pins.
set pin_keepout [expr {2 * $row_height}]
cut_rows -halo_width_x $side_keepout -halo_width_y $pin_keepout

# Hold rows: the SRAM asks for up to 1.0 ns of hold at the slow corner, so a
# register that drives it may need two dlygate4sd3 cells a pin. Those rows
# along each pin edge get a soft blockage, which global placement keeps
# clear and legalization of the later hold cells may fill.
set hold_pins 0
foreach iterm [[lindex $banks 0] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
    set tied 0
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} { incr hold_pins }
}
set delay_width [ord::dbu_to_microns [[$db findMaster sg13g2_dlygate4sd3_1] getWidth]]
set hold_rows   [expr {int(ceil(2 * $hold_pins * $delay_width / (0.7 * $sram_width)))}]
set hold_depth  [expr {$hold_rows * $row_height}]
puts [format "Hold rows       %d pins a bank, %d rows of %.2f um" $hold_pins $hold_rows $hold_depth]

foreach inst $banks {
    set box [$inst getBBox]
    set x1  [ord::dbu_to_microns [$box xMin]]
    set x2  [ord::dbu_to_microns [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
        set y2 [expr {[ord::dbu_to_microns [$box yMin]] - $pin_keepout}]
        set y1 [expr {$y2 - $hold_depth}]
    } else {
        set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $pin_keepout}]
        set y2 [expr {$y1 + $hold_depth}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell a module, shared by the SRAM test inputs and
# the unused flop resets. Each load gets its own tie next to it.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    set lib [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
    repair_tie_fanout -separation 5 $lib/$tie
}

# ABC buffers are removed here and the design is buffered again after
# placement, from real wire lengths.
remove_buffers

write_db build/mbf_tile/floorplan.odb
