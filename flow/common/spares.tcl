# ============================================================================
# spares.tcl
# Spare cell islands for metal-only changes
# ============================================================================

# Island cells by kind, south row then north row, each from the west
set spare_rows {
    {tiehi sg13g2_tiehi nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 buf sg13g2_buf_1 mux2 sg13g2_mux2_1}
    {tielo sg13g2_tielo flop sg13g2_dfrbp_1}
}

# Tied inputs of each tie cell. The kit's Liberty limits every output to a
# fanout of 8, so one tie cell cannot hold all eleven inputs.
set spare_ties {
    tiehi {L_HI {nand2 A nand2 B mux2 S flop RESET_B}}
    tielo {L_LO {nor2 A nor2 B inv A buf A mux2 A0 mux2 A1 flop D}}
}

set spare_share 0.01

# Free island site nearest to a point, as {x y south_row north_row} in DBU,
# or an empty list. An island lies wholly inside a fence box or outside all
# of them, because legalization keeps the cells of a fence and those outside
# it apart.
proc spare_site {x y width pairs obstacles regions} {
    set best     {}
    set distance 0
    foreach pair $pairs {
        lassign $pair low high south north origin pitch
        set bottom [[$south getBBox] yMin]
        set top    [[$north getBBox] yMax]

        set forbidden {}
        foreach box $obstacles {
            lassign $box x0 y0 x1 y1
            if {$y0 < $top && $y1 > $bottom} {
                lappend forbidden [list [expr {$x0 - $width}] $x1]
            }
        }
        foreach box $regions {
            lassign $box x0 y0 x1 y1
            if {$y0 >= $top || $y1 <= $bottom} continue
            if {$y0 <= $bottom && $y1 >= $top} {
                lappend forbidden [list [expr {$x0 - $width}] $x0] [list [expr {$x1 - $width}] $x1]
            } else {
                lappend forbidden [list [expr {$x0 - $width}] $x1]
            }
        }

        # Free spans for the west edge of the island, ends included
        set spans [list [list $low [expr {$high - $width}]]]
        foreach cut $forbidden {
            lassign $cut c0 c1
            set kept {}
            foreach span $spans {
                lassign $span s0 s1
                if {$c1 <= $s0 || $c0 >= $s1} {
                    lappend kept $span
                    continue
                }
                if {$c0 >= $s0} { lappend kept [list $s0 $c0] }
                if {$c1 <= $s1} { lappend kept [list $c1 $s1] }
            }
            set spans $kept
        }

        set want [expr {$x - $width / 2}]
        foreach span $spans {
            lassign $span s0 s1
            set first [expr {$origin + (($s0 - $origin + $pitch - 1) / $pitch) * $pitch}]
            set last  [expr {$origin + (($s1 - $origin) / $pitch) * $pitch}]
            if {$first > $last} continue
            set site [expr {$origin + round(double($want - $origin) / $pitch) * $pitch}]
            set site [expr {min($last, max($first, $site))}]
            set reach [expr {abs($site - $want) + abs($bottom + ($top - $bottom) / 2 - $y)}]
            if {$best eq {} || $reach < $distance} {
                set best     [list $site $bottom $south $north]
                set distance $reach
            }
        }
    }
    return $best
}

# Islands on an even grid over the box {x0 y0 x1 y1} in um
proc add_spares {x0 y0 x1 y1} {
    global spare_rows spare_ties spare_share
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Island count and grid
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }

    set island_area 0.0
    set width       0
    foreach row $spare_rows {
        set length 0
        foreach {kind name} $row {
            set master [$db findMaster $name]
            set island_area [expr {$island_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            incr length [$master getWidth]
        }
        set width [expr {max($width, $length)}]
    }

    set wanted  [expr {max(1, round($spare_share * $cell_area / $island_area))}]
    set box_w   [expr {$x1 - $x0}]
    set box_h   [expr {$y1 - $y0}]
    set rows    [expr {max(1, round(sqrt($wanted * $box_h / $box_w)))}]
    set columns [expr {max(1, round(double($wanted) / $rows))}]

    # Pairs of abutting rows on one site grid
    set by_bottom {}
    foreach row [$block getRows] {
        dict lappend by_bottom [[$row getBBox] yMin] $row
    }
    set pairs {}
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set pitch [$row getSpacing]
        lassign [$row getOrigin] origin
        if {![dict exists $by_bottom [$box yMax]]} continue
        foreach above [dict get $by_bottom [$box yMax]] {
            set other [$above getBBox]
            lassign [$above getOrigin] other_origin
            set low  [expr {max([$box xMin], [$other xMin])}]
            set high [expr {min([$box xMax], [$other xMax])}]
            if {$high - $low >= $width && ($other_origin - $origin) % $pitch == 0} {
                lappend pairs [list $low $high $row $above $origin $pitch]
            }
        }
    }

    # Macros, fixed cells and every placement blockage, soft ones included,
    # since the soft ones keep rows free for later delay cells.
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set regions {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Islands, cells and ties
    set clock  [[$block findBTerm clk] getNet]
    set kept   {}
    set island 0
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round(($x0 + ($i + 0.5) * $box_w / $columns) * $dbu)}]
            set y [expr {round(($y0 + ($j + 0.5) * $box_h / $rows) * $dbu)}]
            set site [spare_site $x $y $width $pairs $obstacles $regions]
            if {$site eq {}} {
                error [format "spares: no free site for island %d near (%.2f, %.2f) um" $island \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            lassign $site left bottom south north
            lappend obstacles [list $left $bottom [expr {$left + $width}] [[$north getBBox] yMax]]

            set cells {}
            foreach row $spare_rows line [list $south $north] {
                set cell_x $left
                foreach {kind name} $row {
                    set master [$db findMaster $name]
                    set inst   [odb::dbInst_create $block $master spare_${island}_$kind]
                    $inst setOrient [$line getOrient]
                    $inst setLocation $cell_x [[$line getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    incr cell_x [$master getWidth]
                    dict set cells $kind $inst
                }
            }

            # A net may not share its tie cell's name, which the netlist
            # writer would give to both.
            foreach {tie entry} $spare_ties {
                lassign $entry output loads
                set net [odb::dbNet_create $block spare_${island}_${tie}_net]
                [[dict get $cells $tie] findITerm $output] connect $net
                foreach {kind pin} $loads {
                    [[dict get $cells $kind] findITerm $pin] connect $net
                }
            }
            [[dict get $cells flop] findITerm CLK] connect $clock

            dict for {kind inst} $cells {
                if {$kind ne "flop"} {
                    lappend kept $inst
                }
            }
            incr island
        }
    }

    # Global connection skips a dont_touch cell, so the supplies come first.
    # A dont_touch flop stops the tree builder (ODB-0370), so the flop is
    # left free. Nothing is driven from it, so no repair reaches it.
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }

    set spare_area [expr {$island * $island_area}]
    puts [format "spares: %d islands of %.2f um2 on a %d by %d grid, %.0f um2, %.2f%% of %.0f um2" \
        $island $island_area $columns $rows $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}
