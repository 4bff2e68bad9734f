# ============================================================================
# timing_views.tcl
# Read-back of netlist, parasitics and constraints in OpenSTA
# ============================================================================

# Run as: HANDOFF_DIR=build/handoff HANDOFF_LEVEL=vryheid_mbf HANDOFF_CORNER=slow \
#   HANDOFF_MODE=func sta -no_init -exit timing_views.tcl

source flow/common/kit.tcl

set handoff $::env(HANDOFF_DIR)
set level   $::env(HANDOFF_LEVEL)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)

set extracted [lindex [dict get $kit_corner_files $corner] 0]
set netlist   $handoff/$level/$level.v
set spef      $handoff/$level/${level}_$extracted.spef
set sdc       $handoff/$level/${level}_$mode.sdc
set model     $handoff/mbf_tile/mbf_tile_$corner.lib

foreach file [list $netlist $spef $sdc $model] {
    if {![file isfile $file]} {
        error "handoff: $file is missing"
    }
}

set failures 0
proc fail {message} {
    puts "\[ERROR\] $message"
    incr ::failures
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_kit_libs {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} [list $corner]

# The top links each tile to its timing model. The tile's own session reads
# the model only to hold its pins against the netlist's ports.
read_liberty -corner $corner $model
read_verilog $netlist
link_design $level

set unlinked {}
foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no library cell: [lrange $unlinked 0 4]"
}

if {$level eq "mbf_tile"} {
    set ports [lmap port [get_ports *] {get_full_name $port}]
    set model_pins {}
    set pins [[[sta::find_liberty mbf_tile_$corner] find_liberty_cell mbf_tile] liberty_port_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin name] in {VDD VSS}} {
            continue
        }
        if {[$pin has_members]} {
            set members [$pin member_iterator]
            while {[$members has_next]} {
                lappend model_pins [[$members next] name]
            }
            $members finish
        } else {
            lappend model_pins [$pin name]
        }
    }
    $pins finish
    if {[lsort $ports] ne [lsort $model_pins]} {
        fail "the netlist has [llength $ports] ports and mbf_tile_$corner.lib [llength $model_pins] signal pins, and they differ"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without parasitics is accepted only when its net has no load, as
# the tile's unread delay code bits have.
read_spef $spef
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$net eq "" || [llength $loads]} {
        fail "$name drives [llength $loads] loads without parasitics"
        incr unannotated
    }
}
puts "\[INFO\] [file tail $spef]: [regexp -all -line {^\s+\S+$} $annotation] unannotated drivers, $unannotated with loads"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
    fail "[file tail $sdc] defines no clock"
}
puts [format "\[INFO\] %s %s %s: clocks %s, worst setup %.3f ns, worst hold %.3f ns" $level $mode $corner $clocks \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

if {$failures} {
    error "handoff: $failures read-back failures"
}
