# ============================================================================
# views.tcl
# Abstract and timing model of the routed tile for one corner
# ============================================================================

source flow/common/kit.tcl

set corner     $::env(VIEW_CORNER)
set stage      $::env(VIEW_STAGE)
set database   [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/mbf_tile/$stage.odb"}]
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "build/signoff/mbf_tile/parasitics"}]
set views      [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "build/mbf_tile/views"}]

read_db $database
read_kit_libs RM_IHPSG13_1P_1024x64_c2_bm_bist [list $corner]
apply_kit_settings

# write_timing_model counts the clock port's driving cell into every arc,
# which would hide that much hold at the top, so the ports are read without
# their drivers. The constraints are set below.
#
# One model serves both modes, so the functional constraints are read with
# scan_en and scan_mode left free. Held at 0, they would leave the model with
# no arc from scan_en or scan_mode, and the shift paths through them would
# exist only in flat timing.
rename set_driving_cell sdc_set_driving_cell
rename set_case_analysis sdc_set_case_analysis
proc set_driving_cell {args} {}
proc set_case_analysis {args} {}
set ::clock_tree_built 1
read_sdc constraints/mbf_tile/func.sdc
rename set_driving_cell {}
rename set_case_analysis {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_case_analysis set_case_analysis

# Views of the placed tile let the top be placed before the tile is routed,
# with estimated wires and no clock tree.
#
# The routed tile is modelled on the sign-off run's parasitics of the same
# corner. The flow's own extraction leaves out the slow corner's scaling of
# the capacitance, and a model built on it read tile paths faster than flat
# timing did.
if {$stage eq "final"} {
    set_propagated_clock [all_clocks]
    read_spef $parasitics/[lindex [dict get $kit_corner_files $corner] 0].spef
} else {
    estimate_parasitics -placement
}

file mkdir $views
set model $views/mbf_tile_$corner.lib
write_timing_model -library_name mbf_tile_$corner $model

# ----------------------------------------------------------------------------
# Constraint arcs: derated, and indexed by the clock and data slews
# ----------------------------------------------------------------------------

# write_timing_model leaves the timing derates out, so the setup and hold
# constraints of the inputs came out up to 0.13 ns short of what the tile's
# own paths need. It also writes each constraint as one value, taken at the
# ideal slew of an undriven port, for the clock as well as the data.
#
# Both slews move the constraints: at the slow corner a data slew of 0.7 ns
# moved them by about 0.3 ns, and a clock slew of 0.063 ns, which the top
# delivers to the tiles' clock pins (run R15), by about 0.04 ns. A single
# value therefore read station-command setup up to 0.092 ns above flat
# timing and die-input hold up to 0.008 ns above it (run R15).
#
# Each constraint is therefore replaced by a table over the clock pin's slew
# (related_pin_transition) and the data pin's slew
# (constrained_pin_transition). Each entry is the constraint of the worst
# derated path from the port, with the clock port and the data ports held at
# those slews: with the port arriving at a, a path of slack s gives
# T - u - a - s for setup and a - s - u for hold, u being the uncertainty
# that the top applies again.
set clock_slews {0.01 0.04 0.08 0.16}
set data_slews  {0.01 0.10 0.20 0.35 0.55 0.80 1.20}

set sdc_text [read [set file [open constraints/mbf_tile/func.sdc]]]
close $file
regexp {set_clock_uncertainty -setup ([0-9.]+)} $sdc_text -> setup_uncertainty
regexp {set_clock_uncertainty -hold\s+([0-9.]+)} $sdc_text -> hold_uncertainty
set period [expr {[[sta::find_clock clk] period] * 1e9}]

set data_ports {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend data_ports $port
    }
}

# constraints: {port check edge} -> list of values, the clock slew outer
# and the data slew inner
set constraints {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach data_slew $data_slews {
        set_input_transition $data_slew $data_ports
        foreach {check delay} {hold min setup max} {
            foreach port $data_ports {
                set name   [get_full_name $port]
                set vertex [lindex [[sta::find_pin $name] vertices] 0]
                foreach edge {rise fall} {
                    set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    if {![llength $ends]} {
                        continue
                    }
                    set arrival [expr {[[sta::vertex_worst_arrival_path $vertex $delay] arrival] * 1e9}]
                    set slack   [expr {[[lindex $ends 0] slack] * 1e9}]
                    if {$check eq "setup"} {
                        set value [expr {$period - $setup_uncertainty - $arrival - $slack}]
                    } else {
                        set value [expr {$arrival - $slack - $hold_uncertainty}]
                    }
                    dict lappend constraints [list $name $check $edge] $value
                }
            }
        }
    }
}

set entries [expr {[llength $clock_slews] * [llength $data_slews]}]
proc constraint_table {values} {
    global clock_slews data_slews
    set rows {}
    set n [llength $data_slews]
    for {set i 0} {$i < [llength $clock_slews]} {incr i} {
        set row [lmap value [lrange $values [expr {$i * $n}] [expr {$i * $n + $n - 1}]] {format %.5f $value}]
        lappend rows "\"[join $row {, }]\""
    }
    return [join $rows ", \\\n            "]
}

# Rewrite the scalar constraints pin by pin, and add the table's template
set file [open $model]
set lines [split [read $file] \n]
close $file
set pin ""
set check ""
set header ""
set replaced 0
set kept 0
set out {}
foreach line $lines {
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
        lappend out "  lu_table_template(tile_constraint) \{"
        lappend out "    variable_1 : related_pin_transition;"
        lappend out "    variable_2 : constrained_pin_transition;"
        lappend out "    index_1(\"[join $clock_slews {, }]\");"
        lappend out "    index_2(\"[join $data_slews {, }]\");"
        lappend out "  \}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type :} $line]} {
        set check ""
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
        set header $line
        continue
    } elseif {$header ne "" && [regexp {^(\s*)values\("(-?[0-9.]+)"\);} $line -> indent old]} {
        if {![dict exists $constraints [list $pin $check $edge]]} {
            lappend out $header $line
            set header ""
            incr kept
            continue
        }
        set values [dict get $constraints [list $pin $check $edge]]
        if {[llength $values] != $entries} {
            error "views: $pin $check $edge has [llength $values] of $entries table entries"
        }
        regexp {^(\s*)} $header -> head_indent
        lappend out "${head_indent}${edge}_constraint(tile_constraint) \{"
        lappend out "${indent}values([constraint_table $values]);"
        set header ""
        incr replaced
        continue
    }
    lappend out $line
}
if {$header ne ""} {
    error "views: a constraint of $model ends without its values"
}
set file [open $model w]
puts -nonewline $file [join $out \n]
close $file
puts "views: $replaced constraints of $model written as slew tables, $kept kept as written"
if {$replaced == 0 || $kept != 0} {
    error "views: $replaced constraints replaced and $kept left scalar in $model"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/mbf_tile.lef
}
