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
# On-chip variation in the constraint arcs
# ----------------------------------------------------------------------------

# write_timing_model leaves the timing derates out, so the setup and hold
# constraints of the inputs came out up to 0.13 ns short of what the tile's
# own paths need. Each one is replaced by the constraint of the worst derated
# path from its port: with the port arriving at a, a path of slack s gives
# T - u - a - s for setup and a - s - u for hold, u being the uncertainty
# that the top applies again.
#
# A constraint is a single value, taken at one slew of the port. Hold is
# taken at the ideal slew of an undriven port, and setup behind the budget's
# sg13g2_buf_4, since the top buffers every net to 0.6 ns. Setup of the
# station commands behind an sg13g2_buf_1 read up to 0.165 ns below flat
# timing once it did (run R14).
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

set constraints {}
foreach {check delay} {hold min setup max} {
    if {$check eq "setup"} {
        set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_ports
    }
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
            dict set constraints $name $check $edge $value
        }
    }
}

# Rewrite the scalar constraints pin by pin
set file [open $model]
set lines [split [read $file] \n]
close $file
set pin ""
set check ""
set edge ""
set replaced 0
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type :} $line]} {
        set check ""
    } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")(-?[0-9.]+)("\);)} $line -> head old tail]} {
        if {[dict exists $constraints $pin $check $edge]} {
            set line [format "%s%.5f%s" $head [dict get $constraints $pin $check $edge] $tail]
            incr replaced
        }
    }
    lappend out $line
}
set file [open $model w]
puts -nonewline $file [join $out \n]
close $file
puts "views: $replaced constraints derated in $model"
if {$replaced == 0} {
    error "views: no constraint of $model was derated"
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/mbf_tile.lef
}
