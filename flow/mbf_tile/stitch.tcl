# ============================================================================
# stitch.tcl
# Two scan chains stitched by placement
# ============================================================================

source flow/common/kit.tcl

set bank_sram RM_IHPSG13_1P_1024x64_c2_bm_bist

read_db build/mbf_tile/place.odb
read_kit_libs $bank_sram
read_sdc constraints/mbf_tile/shift.sdc
apply_kit_settings

set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc pin_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# A sg13g2_buf_4 at a port, between two nets
proc add_port_buffer {name input output location} {
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set inst   [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Flops in chain order
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend flops [list $x $y $inst]
    }
}

# Chain 0 takes the west half of the flops and chain 1 the east half. Each
# half is walked in stripes from the north edge, where both scan pins lie,
# to the south, and each stripe alternates its direction. A stripe of eight
# rows is about twice the mean spacing of the flops in the band.
set stripe_height [expr {8 * 3.78}]

set by_x   [lsort -real -index 0 $flops]
set middle [expr {[llength $by_x] / 2}]
set halves [list [lrange $by_x 0 [expr {$middle - 1}]] [lrange $by_x $middle end]]

set chains {}
foreach half $halves {
    set keyed {}
    foreach flop $half {
        lassign $flop x y inst
        set stripe [expr {int(floor(-$y / $stripe_height))}]
        set along  [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $inst]
    }
    set order [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    lappend chains [lmap entry $order {lindex $entry 2}]
}

# ----------------------------------------------------------------------------
# Chain wiring
# ----------------------------------------------------------------------------

set scan_enable [odb::dbNet_create $block scan_en_buffered]
add_port_buffer scan_en_buffer [net_of scan_en] $scan_enable [pin_location scan_en]

set index 0
foreach chain $chains {
    set in_name  scan_in\[$index\]
    set out_name scan_out\[$index\]

    set first [odb::dbNet_create $block scan_in_buffered_$index]
    add_port_buffer scan_in_buffer_$index [net_of $in_name] $first [pin_location $in_name]

    set previous $first
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block [$inst getName]_scan]
        }
        set previous [$q getNet]
    }

    # The port is tied low by the netlist until the chain reaches it.
    set port_net [net_of $out_name]
    foreach iterm [$port_net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    add_port_buffer scan_out_buffer_$index $previous $port_net [pin_location $out_name]

    puts [format "Chain %d          %d flops, %s to %s" $index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# ----------------------------------------------------------------------------
# Enable tree and legalization
# ----------------------------------------------------------------------------

# Both modes hold scan_en by case analysis, and a constant net gets no
# repair. The case is lifted for this session only, so that repair_design
# builds the enable's buffer tree for its 1,457 loads.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------------

# Every scan pin must now be driven, so no endpoint is left unconstrained.
tee -variable setup_text -quiet {check_setup -unconstrained_endpoints -verbose}
set loose [regexp -all -line {^\s+\S+$} $setup_text]
if {$loose} {
    error "$loose unconstrained endpoints after stitching"
}

foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "[$inst getName]/$pin is not connected"
        }
    }
}

write_db build/mbf_tile/stitch.odb
