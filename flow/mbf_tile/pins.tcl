# ============================================================================
# pins.tcl
# Tile pins by edge, inside the vertical corridor
# ============================================================================

read_db build/mbf_tile/floorplan.odb

set block  [ord::get_db_block]
set die    [$block getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# Bits of a port, in bit order
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list 0 $name]
        } elseif {[regexp {^(.+)\[(\d+)\]$} $name -> stem bit] && $stem eq $base} {
            lappend bits [list $bit $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# ----------------------------------------------------------------------------
# Corridor
# ----------------------------------------------------------------------------

# Span between the inner edges of the west and east SRAM pairs, less the
# routing keep-out along each side
set side_keepout 10.0
set corridor_left  0.0
set corridor_right $width
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] < $width / 2} {
        set corridor_left [expr {max($corridor_left, [ord::dbu_to_microns [$box xMax]])}]
    } else {
        set corridor_right [expr {min($corridor_right, [ord::dbu_to_microns [$box xMin]])}]
    }
}
set corridor_left  [expr {$corridor_left  + $side_keepout}]
set corridor_right [expr {$corridor_right - $side_keepout}]

set track_x 0.48
set track_y 0.42

# ----------------------------------------------------------------------------
# North: clock at the centre, station ports on either side
# ----------------------------------------------------------------------------

set north_order {scan_in scan_en scan_mode rst_n seq_sample seq_firing seq_addr
                 seq_step seq_tx_code dly_load dly_code sum_valid sum_data scan_out}
set north {}
foreach base $north_order {
    lappend north {*}[port_bits $base]
}

set clock_x     [snap [expr {$width / 2}] $track_x]
set north_pitch 1.44
set west_count  [expr {[llength $north] / 2}]

place_pin -pin_name clk -layer Metal4 -location [list $clock_x $height] \
    -pin_size {0.20 0.80} -force_to_die_boundary

set index 0
foreach name $north {
    if {$index < $west_count} {
        set x [expr {$clock_x - ($west_count - $index) * $north_pitch}]
    } else {
        set x [expr {$clock_x + ($index - $west_count + 1) * $north_pitch}]
    }
    if {$x < $corridor_left || $x > $corridor_right} {
        error "north pin $name at x $x lies outside the corridor"
    }
    place_pin -pin_name $name -layer Metal4 -location [list $x $height] \
        -pin_size {0.20 0.80} -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# South: samples and pulser codes in element order
# ----------------------------------------------------------------------------

set adc_bits [port_bits adc_data]
set tx_bits  [port_bits tx_code]
set elements [expr {[llength $tx_bits] / 2}]
set samples  [expr {[llength $adc_bits] / $elements}]

set south {}
for {set element 0} {$element < $elements} {incr element} {
    lappend south {*}[lrange $adc_bits [expr {$element * $samples}] [expr {($element + 1) * $samples - 1}]]
    lappend south {*}[lrange $tx_bits  [expr {$element * 2}] [expr {$element * 2 + 1}]]
}

set south_pitch [expr {floor(($corridor_right - $corridor_left) / [llength $south] / $track_x) * $track_x}]
set south_start [snap [expr {($corridor_left + $corridor_right - ([llength $south] - 1) * $south_pitch) / 2}] $track_x]

set index 0
foreach name $south {
    place_pin -pin_name $name -layer Metal4 \
        -location [list [expr {$south_start + $index * $south_pitch}] 0] \
        -pin_size {0.20 0.80} -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# West and east: pass-through bus
# ----------------------------------------------------------------------------

# Each pt_in bit and its pt_out bit share one height, so that abutted tiles
# meet pin to pin. The bus is centred on the band on Metal3.
set bus_pitch 2.52
set bus_count [llength [port_bits pt_in_data]]
incr bus_count [llength [port_bits pt_in_tile]]
incr bus_count 2
set bus_start [snap [expr {($height - ($bus_count - 1) * $bus_pitch) / 2}] $track_y]

set index 0
foreach field {data tile valid parity} {
    foreach in_name [port_bits pt_in_$field] out_name [port_bits pt_out_$field] {
        set y [expr {$bus_start + $index * $bus_pitch}]
        place_pin -pin_name $in_name  -layer Metal3 -location [list 0 $y] \
            -pin_size {0.80 0.20} -force_to_die_boundary
        place_pin -pin_name $out_name -layer Metal3 -location [list $width $y] \
            -pin_size {0.80 0.20} -force_to_die_boundary
        incr index
    }
}

# Every port must have been placed by one of the groups above.
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "pin [$bterm getName] has no place"
    }
}

write_db build/mbf_tile/pins.odb
