# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed database
# ============================================================================

# Run as: CHECK_DB=build/LEVEL/place.odb openroad -exit -no_init flow/check_floorplan.tcl
#
# A bad input for seeing it fail is the placed top with one profile SRAM
# mirrored, written by a script of these four lines:
#   read_db build/vryheid_mbf/place.odb
#   foreach inst [[ord::get_db_block] getInsts] { if {[string match *u_sram/u_macro [$inst getName]]} { set sram $inst } }
#   $sram setPlacementStatus PLACED ; $sram setOrient MX
#   write_db build/vryheid_mbf/bad.odb

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set tech   [[$block getDataBase] getTech]
set dbu    [$block getDbUnitsPerMicron]
set level  [$block getName]
set die    [$block getDieArea]
set misses 0

# Targets
# The specification's 52% is the routed tile's, which sign-off holds to
# 51.0% to 52.0% (flow/checks/utilization.tcl). The clock tree, the hold
# cells and the repair after the tree come after placement and add about a
# point (0.82 in run R15, 0.96 in R24), so the placed tile is held one point
# lower. The placed tile of R24, sized for 51.7% routed, is at 50.76%.
set utilization   {50.0 52.0}
set channel_max   30.0
set margin_range  {14.5 16.0}
set aspect_range  {3.5 4.5}
set sram_keepout  10.0
set buffer_reach  20.0
set pin_offset    1.0

proc item {name ok detail} {
  global misses
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc insts_of {master} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Rows that overlap a box given in microns
proc rows_in {x0 y0 x1 y1} {
  global block dbu
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > round($x0 * $dbu) && [$box xMin] < round($x1 * $dbu)
        && [$box yMax] > round($y0 * $dbu) && [$box yMin] < round($y1 * $dbu)} {
      incr count
    }
  }
  return $count
}

# Edge of the die that a port lies on
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return S }
  if {[$box yMax] == [$die yMax]} { return N }
  if {[$box xMin] == [$die xMin]} { return W }
  if {[$box xMax] == [$die xMax]} { return E }
  return -
}

# Edge of a macro that one of its pins lies on
proc mterm_side {mterm} {
  set master [$mterm getMaster]
  set box [$mterm getBBox]
  if {[$box yMin] == 0}                     { return S }
  if {[$box yMax] == [$master getHeight]}   { return N }
  if {[$box xMin] == 0}                     { return W }
  if {[$box xMax] == [$master getWidth]}    { return E }
  return -
}

# Expected side from a list of {side patterns}
proc expected_side {name table} {
  foreach {side patterns} $table {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ?
}

# Loads of a net, seen through buffers, as {pin ITERM} or {port BTERM}
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads_of $out]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Die port that drives a net, seen back through buffers
proc port_before {net} {
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    return $bterms
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return [port_before [[[$driver getInst] findITerm A] getNet]]
}

# Die ports that a net reaches through up to depth standard cells
proc ports_after {net depth} {
  set found [lmap load [loads_of $net] {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [continue]}}]
  if {$depth == 0} {
    return $found
  }
  foreach load [loads_of $net] {
    lassign $load kind term
    if {$kind eq "port" || [[[$term getInst] getMaster] isBlock]} {
      continue
    }
    foreach out [[$term getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[ports_after [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# ============================================================================
# Outline and macros
# ============================================================================

set die_w [um [$die dx]]
set die_h [um [$die dy]]

if {$level eq "vryheid_mbf"} {
  set aspect [expr {$die_w / $die_h}]
  item outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "%.2f x %.2f um, %.2f to 1" $die_w $die_h $aspect]

  # Tiles in one row, west to east, all R0
  set tiles [insts_of mbf_tile]
  set ok [expr {[llength $tiles] == 4}]
  set previous ""
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$tile getOrient] ne "R0" || [$tile getPlacementStatus] eq "UNPLACED"} {
      set ok 0
    }
    if {$previous ne "" && ([$box yMin] != [$previous yMin] || [$box xMin] <= [$previous xMax])} {
      set ok 0
    }
    set previous $box
  }
  item tiles $ok "[llength $tiles] tiles [join [lmap tile $tiles {$tile getName}] {, }] in a row, [lsort -unique [lmap tile $tiles {$tile getOrient}]]"

  # Channels: routing only and at most 30 um wide
  set widths {}
  set ok 1
  foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set a [$left getBBox]
    set b [$right getBBox]
    set width [um [expr {[$b xMin] - [$a xMax]}]]
    lappend widths [format %.2f $width]
    if {$width > $channel_max || $width <= 0} {
      set ok 0
    }
  }
  item channels $ok "widths [join $widths {, }] um, at most $channel_max"

  set rows 0
  foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set a [$left getBBox]
    set b [$right getBBox]
    incr rows [rows_in [um [$a xMax]] [um [$a yMin]] [um [$b xMin]] [um [$a yMax]]]
  }
  item channel_keepout [expr {$rows == 0}] "$rows rows inside the channels"

  # Margin rows to the south, west and east of the tiles
  set first [[lindex $tiles 0] getBBox]
  set last  [[lindex $tiles end] getBBox]
  set margins [list south [um [expr {[$first yMin] - [$die yMin]}]] \
                    west  [um [expr {[$first xMin] - [$die xMin]}]] \
                    east  [um [expr {[$die xMax] - [$last xMax]}]]]
  set ok 1
  foreach {edge depth} $margins {
    if {$depth < [lindex $margin_range 0] || $depth > [lindex $margin_range 1]} {
      set ok 0
    }
  }
  set south_rows [rows_in 0 0 $die_w [um [$first yMin]]]
  set west_rows  [rows_in 0 [um [$first yMin]] [um [$first xMin]] [um [$first yMax]]]
  set east_rows  [rows_in [um [$last xMax]] [um [$last yMin]] $die_w [um [$last yMax]]]
  if {!$south_rows || !$west_rows || !$east_rows} {
    set ok 0
  }
  item margin_rows $ok [format "south %.2f, west %.2f, east %.2f um deep, %d, %d and %d row segments" \
    {*}[dict values $margins] $south_rows $west_rows $east_rows]

  # Profile SRAMs in the north strip, at the centre, pins facing south
  set strip_y [um [$first yMax]]
  set srams [insts_of RM_IHPSG13_1P_256x32_c2_bm_bist]
  set ok [expr {[llength $srams] == 2}]
  set centre 0.0
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] ne "R0" || [um [$box yMin]] < $strip_y} {
      set ok 0
    }
    set centre [expr {$centre + [um [centre_x $box]] / [llength $srams]}]
  }
  if {abs($centre - $die_w / 2.0) > 50.0} {
    set ok 0
  }
  item profile_srams $ok [format "%s, in the north strip, %.1f um from the die centre" \
    [join [lmap sram $srams {$sram getOrient}] {, }] [expr {$centre - $die_w / 2.0}]]
  set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

  # Stations above their own tiles
  set ok 1
  set spots {}
  foreach tile $tiles n {0 1 2 3} {
    set x 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match u_station$n/* [$inst getName]] && [$inst getGroup] ne "NULL"} {
        set x [expr {$x + [centre_x [$inst getBBox]]}]
        incr count
      }
    }
    set box [$tile getBBox]
    if {$count == 0} {
      set ok 0
      lappend spots "station$n empty"
      continue
    }
    set x [expr {$x / $count}]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      set ok 0
    }
    lappend spots [format "station%d at %.0f um over %.0f to %.0f" $n [um $x] [um [$box xMin]] [um [$box xMax]]]
  }
  item stations $ok [join $spots {, }]

  set side_table {
    S {adc_data* adc_strobe tx_code* tx_fire}
    W {pt_in_*}
    E {pt_out_* beam_*}
    N {apb_* clk rst_n pclk presetn trigger scan_*}
  }
  set top_layer [expr {[regexp {top_layer\s*=\s*"(\w+)"} [read [open signoff/vryheid_mbf.limits.toml]] -> layer] ? $layer : ""}]
} else {
  # Utilization as OpenROAD reports it: cells and macros over the core
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set percent [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  item utilization [expr {$percent >= [lindex $utilization 0] && $percent <= [lindex $utilization 1]}] \
    [format "%.2f%% of the core, placed target 50.0 to 52.0" $percent]

  # Element SRAMs in the corners: north pair R0, south pair MX
  set srams [insts_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
  set ok [expr {[llength $srams] == 4}]
  set mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set corners {}
  set placed {}
  foreach sram $srams {
    set box [$sram getBBox]
    set corner [expr {[centre_y $box] > $mid_y ? "N" : "S"}][expr {[centre_x $box] > $mid_x ? "E" : "W"}]
    lappend corners $corner
    lappend placed "$corner [$sram getOrient]"
    set want [expr {[string index $corner 0] eq "N" ? "R0" : "MX"}]
    if {[$sram getOrient] ne $want} {
      set ok 0
    }
  }
  if {[llength [lsort -unique $corners]] != 4} {
    set ok 0
  }
  item element_srams $ok [join $placed {, }]
  set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
  set sram_keepout 0.0

  set side_table {
    N {clk rst_n scan_* seq_* dly_* sum_*}
    S {adc_data* tx_code*}
    W {pt_in_*}
    E {pt_out_*}
  }
  set top_layer [expr {[regexp {top_layer\s*=\s*"(\w+)"} [read [open signoff/mbf_tile.limits.toml]] -> layer] ? $layer : ""}]
}

# No rows, hence no cells, on or beside an SRAM
set rows 0
foreach sram [insts_of $sram_master] {
  set box [$sram getBBox]
  incr rows [rows_in [expr {[um [$box xMin]] - $sram_keepout}] [expr {[um [$box yMin]] - $sram_keepout}] \
                     [expr {[um [$box xMax]] + $sram_keepout}] [expr {[um [$box yMax]] + $sram_keepout}]]
}
item sram_keepout [expr {$rows == 0}] "$rows rows within $sram_keepout um of an SRAM"

# ============================================================================
# Pins
# ============================================================================

set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set want [expected_side [$bterm getName] $side_table]
  set have [side_of $bterm]
  if {$want ne $have} {
    lappend wrong "[$bterm getName] $have not $want"
  }
}
item pin_sides [expr {[llength $wrong] == 0}] "$count pins, [llength $wrong] off their side [lrange $wrong 0 4]"

if {$level eq "mbf_tile"} {
  # North and south pins within the corridor between the SRAM columns
  set west_edge [$die xMin]
  set east_edge [$die xMax]
  foreach sram [insts_of RM_IHPSG13_1P_1024x64_c2_bm_bist] {
    set box [$sram getBBox]
    if {[centre_x $box] < [centre_x $die]} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set outside {}
  foreach bterm [$block getBTerms] {
    set x [centre_x [$bterm getBBox]]
    if {[side_of $bterm] in {N S} && ($x < $west_edge || $x > $east_edge)} {
      lappend outside [$bterm getName]
    }
  }
  item corridor_pins [expr {[llength $outside] == 0}] \
    [format "corridor %.2f to %.2f um, %d north or south pins outside %s" [um $west_edge] [um $east_edge] [llength $outside] [lrange $outside 0 4]]

  # Each pass-through pin at the height of its partner on the far edge
  set uneven {}
  foreach bterm [$block getBTerms] {
    if {![string match pt_in_* [$bterm getName]]} {
      continue
    }
    set partner [$block findBTerm [string map {pt_in_ pt_out_} [$bterm getName]]]
    if {$partner eq "NULL" || [centre_y [$bterm getBBox]] != [centre_y [$partner getBBox]]} {
      lappend uneven [$bterm getName]
    }
  }
  item pass_through_pins [expr {[llength $uneven] == 0}] "[llength $uneven] west pins off the height of their east partner [lrange $uneven 0 4]"
}

if {$level eq "vryheid_mbf"} {
  # South, west and east pins opposite the tile pins that they feed
  set wrong {}
  set count 0
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      set side [mterm_side [$iterm getMTerm]]
      if {$net eq "NULL" || $side ni {S W E}} {
        continue
      }
      set ports [expr {[$iterm isInputSignal] ? [port_before $net] : [ports_after $net 3]}]
      foreach port $ports {
        incr count
        set a [$iterm getBBox]
        set b [$port getBBox]
        set offset [expr {$side eq "S" ? [centre_x $a] - [centre_x $b] : [centre_y $a] - [centre_y $b]}]
        if {abs([um $offset]) > $pin_offset} {
          lappend wrong [format "%s %.2f um" [$port getName] [um $offset]]
        }
      }
    }
  }
  item pins_opposite [expr {[llength $wrong] == 0 && $count >= 364}] \
    "$count pins opposite tile pins, [llength $wrong] off by more than $pin_offset um [lrange $wrong 0 4]"

  # Strobe and fire at the foot of the channel between tiles 1 and 2
  set a [[lindex $tiles 1] getBBox]
  set b [[lindex $tiles 2] getBBox]
  set ok 1
  foreach name {adc_strobe tx_fire} {
    set x [centre_x [[$block findBTerm $name] getBBox]]
    if {$x < [$a xMax] || $x > [$b xMin]} {
      set ok 0
    }
  }
  item strobe_fire $ok [format "in the channel from %.2f to %.2f um" [um [$a xMax]] [um [$b xMin]]]

  # One buffer per switching port, beside its pin
  set far {}
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} {
      continue
    }
    incr count
    set terms [$net getITerms]
    set inst  [expr {[llength $terms] == 1 ? [[lindex $terms 0] getInst] : ""}]
    if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend far "[$bterm getName] unbuffered"
      continue
    }
    set a [$bterm getBBox]
    set b [$inst getBBox]
    set reach [um [expr {abs([centre_x $a] - [centre_x $b]) + abs([centre_y $a] - [centre_y $b])}]]
    if {$reach > $buffer_reach} {
      lappend far [format "%s %.0f um" [$bterm getName] $reach]
    }
  }
  item port_buffers [expr {[llength $far] == 0}] "$count ports, [llength $far] without a buffer within $buffer_reach um [lrange $far 0 4]"
}

# ============================================================================
# Scan
# ============================================================================

# Spare flip-flops are plain cells, kept off the chains
set flops 0
set spare_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_*_flop [$inst getName]]} {
    incr spare_flops
  } elseif {[$master isSequential] && ![$master isBlock]} {
    incr flops
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    }
  }
}
item scan_flops [expr {$flops > 0 && [dict size $scan_flops] == $flops}] "[dict size $scan_flops] of $flops flip-flops are scan flip-flops, $spare_flops spares left out"

# Each chain from its scan_in port through SCD and Q to its scan_out port
set chains {}
set ok 1
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net  [$bterm getNet]
  set path {}
  set clocks {}
  set end ""
  while {$end eq ""} {
    set next [lmap load [loads_of $net] {
      lassign $load kind term
      set scan_pin [expr {$kind eq "port" ? [string match scan_out* [$term getName]] : [[$term getMTerm] getName] eq "SCD"}]
      expr {$scan_pin ? $load : [continue]}
    }]
    if {[llength $next] != 1} {
      set end "an open or a fork"
      break
    }
    lassign [lindex $next 0] kind term
    if {$kind eq "port"} {
      set end [$term getName]
      break
    }
    set inst [$term getInst]
    if {[lsearch -exact $path [$inst getName]] >= 0} {
      set end "a loop"
      break
    }
    lappend path [$inst getName]
    dict set clocks [[[$inst findITerm CLK] getNet] getName] 1
    set net [[$inst findITerm Q] getNet]
  }
  set into_block [lmap load [loads_of $net] {
    expr {[lindex $load 0] eq "pin" && [[[[lindex $load 1] getInst] getMaster] isBlock] ? $load : [continue]}
  }]
  if {[llength $path] == 0 && [llength $into_block]} {
    continue
  }
  foreach name $path {
    dict incr scan_flops $name
  }
  set last [lindex $path end]
  if {$end ne "scan_out\[$index\]" || [dict size $clocks] != 1 || [string match *sync*/*stage1_q* $last]} {
    set ok 0
  }
  lappend chains "$index: [llength $path] on [expr {[dict size $clocks] ? [dict keys $clocks] : "no clock"}] to $end"
}
set loose [llength [lmap {name uses} $scan_flops {expr {$uses == 1 ? [continue] : $name}}]]
item scan_chains [expr {$ok && $loose == 0 && [llength $chains] > 0}] "[join [lsort -dictionary $chains] {; }], $loose flip-flops off a chain or on two"

# ============================================================================
# Routing layers
# ============================================================================

set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set max_name  [expr {$max_layer eq "NULL" ? "unset" : [$max_layer getName]}]
set above {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$max_layer eq "NULL" || [[$box getTechLayer] getRoutingLevel] > [$max_layer getRoutingLevel]} {
        lappend above [$bterm getName]
      }
    }
  }
}
item routing_layers [expr {$max_name eq $top_layer && [llength $above] == 0}] \
  "signals up to $max_name, limit $top_layer, [llength $above] pins above it"

# ============================================================================
# Verdict
# ============================================================================

puts "check_floorplan: $level [expr {$misses ? "$misses misses" : "passes"}]"
exit [expr {$misses ? 1 : 0}]
