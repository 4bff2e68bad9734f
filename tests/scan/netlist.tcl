# ============================================================================
# netlist.tcl
# Scan netlist and traced chain lengths of one level
# ============================================================================

set level  $::env(SCAN_LEVEL)
set output $::env(SCAN_OUTPUT)

read_db $::env(SCAN_DB)

set block [ord::get_db_block]

write_verilog $output/$level.v

# ============================================================================
# Chain tracing
# ============================================================================

# The tile's own chain lengths stand in for its instances at the top
set tile_lengths {}
if {[info exists ::env(SCAN_TILE_CHAINS)]} {
    set file [open $::env(SCAN_TILE_CHAINS)]
    foreach line [split [string trim [read $file]] \n] {
        lappend tile_lengths [lindex $line 1]
    }
    close $file
}

# Scan loads reached from a net through buffers and delay cells, as a list
# of {flop instance}, {tile iterm} and {port name}
proc scan_loads {start} {
    set loads   {}
    set pending [list $start]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {$master eq "mbf_tile" && [string match scan_in* $pin]} {
                lappend loads [list tile $iterm]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return $loads
}

# Flip-flop count, spares left out because they stay off the chains
set scan_flops 0
set other_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match spare_*_flop [$inst getName]]} {
        incr other_flops
    }
}
if {$other_flops} {
    error "$level: $other_flops flip-flops are not scan flip-flops"
}

set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
if {$chains == 0} {
    error "$level: no scan_in ports"
}

# ============================================================================
# Chain walk
# ============================================================================

set lengths {}
set counted 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set own   0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "$level: chain $chain has [llength $loads] scan loads on [$net getName] after $flops flip-flops"
        }
        lassign [lindex $loads 0] kind object

        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "$level: chain $chain ends on $object"
            }
            break
        }

        if {$kind eq "flop"} {
            incr flops
            incr own
            set net [[$object findITerm Q] getNet]
        } else {
            # Die chain 2n+i runs through chain i of tile n
            if {![llength $tile_lengths]} {
                error "$level: chain $chain enters a tile, but no tile chain lengths were given"
            }
            set inst [$object getInst]
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
            regexp {(\d+)$} [$inst getName] -> tile
            if {$chain != 2 * $tile + $index} {
                error "$level: chain $chain enters [$inst getName] on scan_in\[$index\]"
            }
            incr flops [lindex $tile_lengths $index]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        }

        if {$net eq "NULL" || $own > $scan_flops} {
            error "$level: chain $chain is open or loops after $flops flip-flops"
        }
    }
    incr counted $own
    lappend lengths "$chain $flops"
    puts [format "%-12s chain %2d  %5d flip-flops" $level $chain $flops]
}

if {$counted != $scan_flops} {
    error "$level: chains hold $counted of $scan_flops scan flip-flops"
}

set report [open $output/$level.chains w]
puts $report [join $lengths \n]
close $report
