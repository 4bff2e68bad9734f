# ============================================================================
# timing_views.tcl
# Read-back of netlist, parasitics and constraints in OpenSTA
# ============================================================================

# Run as: HANDOFF_DIR=build/handoff HANDOFF_LEVEL=vryheid_mbf HANDOFF_CORNER=slow \
#   HANDOFF_MODE=func HANDOFF_REPORT=build/signoff/vryheid_mbf/report.json \
#   sta -no_init -exit timing_views.tcl
#
# The session reads what a receiving team has, the kit's libraries and the
# hand-off files, and sources no other Tcl file.

set handoff $::env(HANDOFF_DIR)
set level   $::env(HANDOFF_LEVEL)
set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set report  $::env(HANDOFF_REPORT)

# Liberty endings of standard cells and SRAMs
switch $corner {
    slow    { set cell_end slow_1p08V_125C ; set sram_end slow_1p08V_125C }
    typ     { set cell_end typ_1p20V_25C   ; set sram_end typ_1p20V_25C }
    fast    { set cell_end fast_1p32V_m40C ; set sram_end fast_1p32V_m55C }
    default { error "handoff: unknown corner $corner" }
}

set cells   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_end.lib
set srams   [lmap sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    format %s/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%s_%s.lib $::env(PDK_ROOT) $sram $sram_end
}]
set model   $handoff/mbf_tile/mbf_tile_$corner.lib
set netlist $handoff/$level/$level.v
set spef    $handoff/$level/${level}_$cell_end.spef
set sdc     $handoff/$level/${level}_${mode}_$corner.sdc

foreach file [list $cells {*}$srams $model $netlist $spef $sdc $report] {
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

read_liberty $cells
foreach sram $srams {
    read_liberty $sram
}

# The top links each tile to its timing model. The tile's own session reads
# the model only to hold its pins against the netlist's ports.
read_liberty $model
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
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            fail "$name, reported without parasitics, is no pin or port of the netlist"
            incr unannotated
            continue
        }
        # An output left unconnected, as a spare cell's is, has no net and
        # so no load.
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            continue
        }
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

# The copy, like the project's file, leaves the clocks ideal. Sign-off times
# the routed tree, so they are propagated here.
read_sdc $sdc
set_propagated_clock [all_clocks]

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
    fail "[file tail $sdc] defines no clock"
}
puts "\[INFO\] [file tail $sdc]: clocks $clocks"

# ----------------------------------------------------------------------------
# Slack against the sign-off run
# ----------------------------------------------------------------------------

set stream [open $report]
set text [read $stream]
close $stream

# Sign-off timed the same netlist and parasitics against the same reference
# pins, with the OpenSTA inside OpenROAD, and reports slack to 1e-6 ns, so the
# figures agree to that digit. The 1 ps allowed covers rounding between the
# two timer builds.
set tolerance 0.001

foreach {check side} {setup max hold min} {
    set figure ${check}_slack_${mode}_${cell_end}_ns
    set found [regexp -all -inline "\"$figure\": (-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)\[,\n\]" $text]
    if {[llength $found] != 2} {
        fail "[file tail $report] gives [expr {[llength $found] / 2}] figures $figure, not one"
        continue
    }
    set signoff [lindex $found 1]
    set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set difference [expr {round(($slack - $signoff) * 1e6) / 1e6}]
    puts [format "\[INFO\] %s %s %s: worst %s %.6f ns, sign-off %.6f ns, difference %.6f ns" \
        $level $mode $corner $check $slack $signoff $difference]
    if {abs($difference) > $tolerance} {
        fail "$level $mode $corner: worst $check slack of [file tail $sdc] is [format %.4f $difference] ns off sign-off"
    }
}

if {$failures} {
    error "handoff: $failures read-back failures"
}
