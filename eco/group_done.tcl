# ============================================================================
# group_done.tcl
# STATUS.GROUP_DONE on spare cells of the routed top
# ============================================================================

set stage_input build/vryheid_mbf/final.odb
set ::clock_tree_built 1
source flow/vryheid_mbf/load.tcl
source flow/vryheid_mbf/closing.tcl
set_propagated_clock [all_clocks]

set out     build/eco
set reports $out/reports
file mkdir $reports

# TopMetal2 carries only the grid and stays as it is
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Logic of the change
# ----------------------------------------------------------------------------

# Existing signals by a pin that carries them. Gate names are those of the
# release 1.1 netlist, whose synthesis repeats exactly.
set firing0      {u_sequencer/firing[0]$_SDFFE_PN0P_ Q}
set firing1      {u_sequencer/firing[1]$_SDFFE_PN0P_ Q}
set zone_end_n   {u_sequencer/_562_ Y}
set status_index {u_registers/_2563_ Y}
set reg_write    {u_registers/_1648_ Y}
set reg_read     {u_registers/_2166_ Y}
set wdata10      {u_registers/shadow_wdata[10]$_DFFE_PP_ Q}
set rdata10      {u_registers/apb_rdata[10]$_DFFE_PP_ D}

# Spare gates: name, kind, the anchor whose nearest free island takes it,
# then each input pin with its signal. A signal is a pin above, a new net
# (a bare name), or the island's own tie net (hi, lo). Gates take their
# islands in this order. The read path comes first, because it lies on the
# profile SRAM's read path to the read data register, the top's longest.
set sequencer_anchor {u_sequencer/firing[0]$_SDFFE_PN0P_}
set register_anchor  {u_registers/overrun_q$_SDFF_PN0_}
set read_anchor      {u_registers/apb_rdata[10]$_DFFE_PP_}
set gates [list \
    rdata        mux2  $read_anchor      [list S read A0 $rdata10 A1 hi] \
    read         nor2  $read_anchor      [list A read_n B flag_n] \
    read_n       nand2 $read_anchor      [list A $status_index B $reg_read] \
    flag         flop  $register_anchor  [list D next] \
    hold         nor2  $register_anchor  [list A flag_n B clear_reset] \
    next         mux2  $register_anchor  [list S set A0 hold A1 core_rst_n] \
    clear_reset  nand2 $register_anchor  [list A clear_n B core_rst_n] \
    write_n      nand2 $register_anchor  [list A $status_index B $reg_write] \
    clear_n      mux2  $register_anchor  [list S $wdata10 A0 hi A1 write_n] \
    firing3_n    nand2 $sequencer_anchor [list A $firing0 B $firing1] \
    set          nor2  $sequencer_anchor [list A firing3_n B $zone_end_n] \
]

# Output pin of each kind. Only the flop's inverted output is read.
set outputs {nand2 Y nor2 Y mux2 X flop Q_N}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

# The database keeps bus brackets of instance names escaped
proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "group_done: no instance $name"
    }
    return $inst
}

proc iterm_of {name pin} {
    set iterm [[inst_of $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "group_done: no pin $name/$pin"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Islands by number, with the centre of their flop
set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> number]} {
        dict set islands $number [centre $inst]
    }
}
if {[dict size $islands] == 0} {
    error "group_done: the database holds no spare island"
}

# Each gate takes the nearest island whose cell of its kind is still free
set taken {}
set cells {}
foreach {name kind anchor inputs} $gates {
    lassign [centre [inst_of $anchor]] ax ay
    set best {}
    foreach number [lsort -integer [dict keys $islands]] {
        if {[dict exists $taken $number,$kind]} continue
        lassign [dict get $islands $number] ix iy
        set reach [expr {abs($ix - $ax) + abs($iy - $ay)}]
        if {$best eq {} || $reach < $distance} {
            set best $number
            set distance $reach
        }
    }
    if {$best eq {}} {
        error "group_done: no free $kind for $name"
    }
    dict set taken $best,$kind 1
    dict set cells $name [list spare_${best}_$kind $kind $best]
}

# The core reset reaches the registers through a buffer tree whose nets are
# mostly at the kit's fanout limit of 8. Both reset inputs of the change take
# the buffered copy nearest the registers with room for two more loads.
proc reset_copy {root anchor} {
    lassign [centre [inst_of $anchor]] ax ay
    set best {}
    set queue [list [$::block findNet $root]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
        set driver [$net getFirstOutput]
        if {[llength $loads] <= 6 && $driver ne "NULL"} {
            lassign [centre [$driver getInst]] dx dy
            set reach [expr {abs($dx - $ax) + abs($dy - $ay)}]
            if {$best eq {} || $reach < $distance} {
                set best $net
                set distance $reach
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    if {$best eq {}} {
        error "group_done: no copy of $root with room for two loads"
    }
    return $best
}
set core_rst_n_net [reset_copy core_rst_n $register_anchor]
puts "group_done: core reset taken from [$core_rst_n_net getName]"

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

global_route -start_incremental
set snapshot [routed_snapshot]

proc new_net {name} {
    set net [$::block findNet group_done_$name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block group_done_$name]
    }
    return $net
}

# Outputs first, so that every internal signal has its net
foreach {name kind anchor inputs} $gates {
    lassign [dict get $cells $name] spare
    [inst_of $spare] setDoNotTouch 0
    if {$kind eq "flop"} {
        set name ${name}_n
    }
    [iterm_of $spare [dict get $outputs $kind]] connect [new_net $name]
}

# The read data register takes its D from the new multiplexer, whose A0 takes
# the old D net, so its pin is looked up before any input moves.
set signal_nets {}
foreach {name kind anchor inputs} $gates {
    foreach {pin signal} $inputs {
        if {[llength $signal] == 2} {
            set net [[iterm_of {*}$signal] getNet]
            if {$net eq "NULL"} {
                error "group_done: [join $signal /] is on no net"
            }
            dict set signal_nets $signal $net
        }
    }
}
[iterm_of {*}$rdata10] disconnect
[iterm_of {*}$rdata10] connect [new_net rdata]

set log [open $reports/group_done_cells.txt w]
puts $log [format "%-12s %-16s %-6s %-4s %s" gate cell island pin signal]
foreach {name kind anchor inputs} $gates {
    lassign [dict get $cells $name] spare kind island
    foreach {pin signal} $inputs {
        switch -- $signal {
            hi      { set net [$block findNet spare_${island}_tiehi_net] }
            lo      { set net [$block findNet spare_${island}_tielo_net] }
            core_rst_n { set net $core_rst_n_net }
            default {
                if {[llength $signal] == 2} {
                    set net [dict get $signal_nets $signal]
                } else {
                    set net [new_net $signal]
                }
            }
        }
        if {$net eq "NULL"} {
            error "group_done: no tie net in island $island"
        }
        set iterm [iterm_of $spare $pin]
        $iterm disconnect
        $iterm connect $net
        puts $log [format "%-12s %-16s %-6s %-4s %s" $name $spare $island $pin [$net getName]]
    }
}
close $log

# No net that the change loads may pass the kit's fanout limit of 8
foreach net [lsort -unique [concat [dict values $signal_nets] [list $core_rst_n_net]]] {
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 0]]
    if {$loads > 8} {
        error "group_done: [$net getName] drives $loads loads"
    }
}

# Every new net has a driver and a load
foreach net [$block getNets] {
    if {![string match group_done_* [$net getName]]} continue
    set drivers 0
    set loads   0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
        error "group_done: [$net getName] has $drivers drivers and $loads loads"
    }
}

# ----------------------------------------------------------------------------
# Incremental global route, judged before detailed routing
# ----------------------------------------------------------------------------

set wired {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        lappend wired $net
    }
}
set rerouted [unroute_changed $snapshot]
set rerouted_nets {}
foreach net $wired {
    if {[$net getWire] eq "NULL"} {
        lappend rerouted_nets [$net getName]
    }
}
global_route -end_incremental -verbose


write_db $out/grt.odb
estimate_parasitics -global_routing

# Paths through the new cells at both corners
set new_pins {}
foreach {name kind anchor inputs} $gates {
    lassign [dict get $cells $name] spare
    lappend new_pins [get_pins $spare/[dict get $outputs $kind]]
}
set report $reports/group_done_grt.rpt
report_stage $report
puts_report $report "Nets rerouted $rerouted: [lsort $rerouted_nets]"
foreach corner {slow fast} delay {max min} {
    report_checks -through $new_pins -path_delay $delay -scenes $corner -group_path_count 20 \
        -fields {slew cap fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst slack of the paths through the new cells
proc new_path_slack {pins delay corner} {
    set paths [find_timing_paths -through $pins -path_delay $delay -scenes $corner -sort_by_slack]
    if {[llength $paths] == 0} {
        error "group_done: no $delay path through the new cells at the $corner corner"
    }
    return [get_property [lindex $paths 0] slack]
}
set setup [new_path_slack $new_pins max slow]
set hold  [new_path_slack $new_pins min fast]
puts [format "group_done: %d nets rerouted, new paths' setup %.3f ns and hold %.3f ns at global route" \
    $rerouted $setup $hold]
if {$setup < 0 || $hold < 0} {
    error "group_done: new paths miss timing at global route, see $report"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/group_done_drc.rpt -droute_end_iter 64 -verbose 1

write_db $out/route.odb
set antenna_rerouted {}

# Detailed routing moves some neighbours of the new wires, and a moved net
# can break the antenna rule with a long Metal3 run. No diode may be added,
# so such a net is routed again on Metal4 and above, where its long wire
# joins the driver in the same layer as the gate. The jumpers of
# repair_antennas -jumper_only did not clear these nets, because it judges
# only nets that still have their detailed wires. Up to three rounds.
proc antenna_nets {report} {
    if {![check_antennas -report_file $report]} {
        return {}
    }
    set stream [open $report]
    set names [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $stream]] {set name}]
    close $stream
    return $names
}
for {set round 1} {$round <= 3} {incr round} {
    set faulty [antenna_nets $reports/group_done_antennas_$round.rpt]
    if {[llength $faulty] == 0} break
    puts "group_done: antenna round $round on [llength $faulty] nets: $faulty"
    lappend antenna_rerouted {*}$faulty
    set_routing_layers -signal Metal4-TopMetal1 -clock Metal2-TopMetal1
    global_route -start_incremental
    foreach name $faulty {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    detailed_route -output_drc $reports/group_done_drc.rpt -droute_end_iter 64 -verbose 1
}

if {![design_is_routed]} {
    error "group_done: unrouted nets remain"
}
if {[check_antennas -report_file $reports/group_done_antennas.rpt]} {
    error "group_done: antenna violations, see $reports/group_done_antennas.rpt"
}
check_placement -verbose

write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
set report $reports/group_done_final.rpt
report_stage $report
foreach corner {slow fast} delay {max min} {
    report_checks -through $new_pins -path_delay $delay -scenes $corner -group_path_count 20 \
        -fields {slew cap fanout} -digits 3 >> $report
}
set setup [new_path_slack $new_pins max slow]
set hold  [new_path_slack $new_pins min fast]
puts_report $report "Nets routed again on Metal4 and above for the antenna rule: [lsort -unique $antenna_rerouted]"
puts_report $report [format "New paths' setup %.3f ns and hold %.3f ns on extracted wires" $setup $hold]
puts [format "group_done: new paths' setup %.3f ns and hold %.3f ns on extracted wires" $setup $hold]
