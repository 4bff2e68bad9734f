# ============================================================================
# cts.tcl
# Clock trees, post-tree timing and hold repair of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/place.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/closing.tcl

set reports $build/reports
file mkdir $reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ============================================================================
# Register tree of clk
# ============================================================================

# The tree builder's register tree of clk put strip registers 9 or 10 stages
# from the root, 0.32 ns apart, and fed the south pair by one unrepeated
# 1,450 um branch whose arrival followed its route (0.08 to 0.25 ns from the
# tiles' mean). The tree is built here instead: a binary spine along the
# strip to one tap for each sixteenth of the die, and under each tap two
# levels of clusters of at most eight, so that every register and profile
# SRAM lies the same number of stages from the root.
set tile_clocks  {}
set strip_sinks  {}
set south_sinks  {}
set clock_net    [[$block findBTerm clk] getNet]
set tile_bottom  [expr {[[$block getDieArea] yMax] / double($dbu)}]
set tile_edges   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    set box [$inst getBBox]
    set tile_bottom [expr {min($tile_bottom, [$box yMin] / double($dbu))}]
    lappend tile_edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    lappend tile_clocks $iterm
  } elseif {$y < $tile_bottom} {
    lappend south_sinks [list $x $y $iterm]
  } else {
    lappend strip_sinks [list $x $y $iterm]
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
puts "cts: [llength $strip_sinks] strip sinks, [llength $south_sinks] south sinks, [llength $tile_clocks] tiles"

set stage 0
proc clock_buffer {kind master input x y} {
  global block dbu stage
  set inst   [odb::dbInst_create $block [[$block getDataBase] findMaster $master] clock_${kind}_$stage]
  set output [odb::dbNet_create $block clock_${kind}_net_$stage]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  $inst setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr stage
  return $output
}

# Chain of equal stages from x0 to x1, the last buffer at x1
proc clock_leg {kind input x0 x1 y} {
  global stage_max
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $stage_max)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set net [clock_buffer $kind sg13g2_buf_16 $net [expr {$x0 + ($x1 - $x0) * $i / double($count)}] $y]
  }
  return $net
}

# Splits {x y ...} items into compact groups of at most eight, cutting the
# longer side so that every group but one is full
proc clusters {items} {
  if {[llength $items] <= 8} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -real -index $index $items]
  set half  [expr {8 * ((([llength $items] + 7) / 8 + 1) / 2)}]
  return [concat [clusters [lrange $items 0 $half-1]] [clusters [lrange $items $half end]]]
}

proc centre {items} {
  set count [llength $items]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]]
}

# Leaves of sg13g2_buf_8 over clusters of sinks, a level of sg13g2_buf_8
# over clusters of leaves, and the tap above them
proc tap_tree {tap sinks} {
  set leaves {}
  foreach group [clusters $sinks] {
    lappend leaves [list {*}[centre $group] $group]
  }
  set inner [clusters $leaves]
  if {[llength $inner] > 8} {
    error "cts: a tap would drive [llength $inner] buffers"
  }
  foreach group $inner {
    set net [clock_buffer branch sg13g2_buf_8 $tap {*}[centre $group]]
    foreach leaf $group {
      lassign $leaf x y members
      set leaf_net [clock_buffer leaf sg13g2_buf_8 $net $x $y]
      foreach sink $members {
        [lindex $sink 2] connect $leaf_net
      }
    }
  }
}

# Node of the spine over [x0, x1] at its centre; four halvings give the taps
proc spine_node {net x0 x1 depth sinks} {
  global spine_y taps
  if {$depth == 4} {
    tap_tree $net $sinks
    lappend taps [list [expr {($x0 + $x1) / 2.0}] $net]
    return
  }
  set middle [expr {($x0 + $x1) / 2.0}]
  foreach low [list $x0 $middle] high [list $middle $x1] {
    set part [lmap sink $sinks {expr {[lindex $sink 0] >= $low && [lindex $sink 0] < $high ? $sink : [continue]}}]
    if {[llength $part]} {
      set child [clock_leg strip $net $middle [expr {($low + $high) / 2.0}] $spine_y]
      spine_node $child $low $high [expr {$depth + 1}] $part
    }
  }
}

set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set ys         [lsort -real [lmap sink $strip_sinks {lindex $sink 1}]]
set spine_y    [lindex $ys [expr {[llength $ys] / 2}]]
set stage_max  950.0
set taps       {}
set root_net   [clock_buffer root sg13g2_buf_16 $clock_net [expr {$die_width / 2}] $spine_y]
set register_root [$block findInst clock_root_0]
spine_node $root_net 0.0 $die_width 0 $strip_sinks
puts "cts: register spine to [llength $taps] taps, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_*]] buffers"

# ----------------------------------------------------------------------------
# South branch
# ----------------------------------------------------------------------------

# The south pair is clocked through the channel that holds no cells. A
# buffer at the channel's head in the strip, driven by the nearest tap and so
# on the stage of the taps' inner buffers, drives one wire of twice the
# width and spacing straight down the channel to a leaf buffer in the south
# row. The balance below sets the pair's delay ahead of that buffer.
set south_x [lindex [centre $south_sinks] 0]
set channel_x ""
set tile_edges [lsort -real -index 0 $tile_edges]
for {set i 1} {$i < [llength $tile_edges]} {incr i} {
  set gap [expr {([lindex $tile_edges $i-1 1] + [lindex $tile_edges $i 0]) / 2.0}]
  if {$channel_x eq "" || abs($gap - $south_x) < abs($channel_x - $south_x)} {
    set channel_x $gap
  }
}
set south_tap [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $channel_x)}] [lindex $tap 1]}]] 0 1]
set channel_net [clock_buffer channel sg13g2_buf_16 $south_tap $channel_x [lindex $ys 0]]
set channel_head [[$channel_net getFirstOutput] getInst]
set south_net [clock_buffer south sg13g2_buf_8 $channel_net $channel_x [lindex [centre $south_sinks] 1]]
foreach sink $south_sinks {
  [lindex $sink 2] connect $south_net
}
if {[llength [$south_tap getITerms]] > 9} {
  error "cts: the south pair's tap drives [expr {[llength [$south_tap getITerms]] - 1}] buffers"
}
create_ndr -name clock_channel \
  -width   {Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40 TopMetal1 3.28} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42 TopMetal1 3.28}
assign_ndr -ndr clock_channel -net [$channel_net getName]
puts [format "cts: south branch from the channel head at x %.1f um to [llength $south_sinks] registers" $channel_x]

# ----------------------------------------------------------------------------
# Tree of pclk
# ----------------------------------------------------------------------------

# The kit limits every pin to a fanout of 8, clock nets included.
clock_tree_synthesis -clk_nets [[[$block findBTerm pclk] getNet] getName] \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     500 \
  -repair_clock_nets \
  -dont_use_dummy_load

# The tree builder drove all 16 leaf buffers of the pclk tree from its root.
# The loads of such a net are split west to east into groups of eight, each
# behind a new buffer, so that every sink keeps the same number of stages.
set splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads  [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group  [lrange $loads $first [expr {$first + $size - 1}]]
    set master [[$block getDataBase] findMaster sg13g2_buf_16]
    set buffer [odb::dbInst_create $block $master clock_split_$splits]
    set output [odb::dbNet_create $block clock_split_net_$splits]
    $output setSigType CLOCK
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr splits
  }
}
puts "cts: $splits buffers split clock nets over a fanout of 8"

# ============================================================================
# Tile spine
# ============================================================================

# An H-tree along the first row of the north strip, centred between the
# outer tiles' clock pins, so that all four tiles see the same path. Each
# leg is cut into equal stages of at most 450 um.
set stage_max 450.0
set stage     0

proc spine_buffer {input x y} {
  global block dbu stage
  set master [[$block getDataBase] findMaster sg13g2_buf_16]
  set inst   [odb::dbInst_create $block $master clock_spine_$stage]
  set output [odb::dbNet_create $block clock_spine_net_$stage]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr stage
  return $output
}

proc spine_leg {input x0 x1 y} {
  global stage_max
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $stage_max)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set net [spine_buffer $net [expr {$x0 + ($x1 - $x0) * $i / $count}] $y]
  }
  return $net
}

set pins_by_x {}
foreach pin $tile_clocks {
  lassign [$pin getAvgXY] found x y
  lappend pins_by_x [list [expr {$x / double($dbu)}] $pin]
  set pin_y [expr {$y / double($dbu)}]
}
set pins_by_x [lsort -real -index 0 $pins_by_x]
lassign [lmap entry $pins_by_x {lindex $entry 0}] x0 x1 x2 x3

set spine_y [expr {$pin_y + 2.0}]
set middle  [expr {($x0 + $x3) / 2.0}]
set west    [expr {($x0 + $x1) / 2.0}]
set east    [expr {($x2 + $x3) / 2.0}]

set spine_root [spine_buffer $clock_net $middle $spine_y]
set spine_west [spine_leg $spine_root $middle $west $spine_y]
set spine_east [spine_leg $spine_root $middle $east $spine_y]
set leaves     [list [spine_leg $spine_west $west $x0 $spine_y] [spine_leg $spine_west $west $x1 $spine_y] \
                     [spine_leg $spine_east $east $x2 $spine_y] [spine_leg $spine_east $east $x3 $spine_y]]

foreach entry $pins_by_x leaf $leaves {
  [lindex $entry 1] connect $leaf
}
puts "cts: tile spine of $stage buffers"

# ============================================================================
# Leaf connections
# ============================================================================

# Port that a clock net descends from, through the tree's buffers
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Moves a clock pin onto the nearest leaf of the named clock's register tree
# that has a load to spare
proc hang_on_leaf {pin clock} {
  global block dbu
  lassign [$pin getAvgXY] found pin_x pin_y
  set best     ""
  set distance 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 8 || $driver eq "NULL"} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {$iterm ne $driver && (![$master isSequential] || [$master isBlock])} {
        set leaf 0
      }
    }
    lassign [$driver getAvgXY] found x y
    set reach [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf && ($best eq "" || $reach < $distance) && [clock_root $net] eq $clock} {
      set best     $net
      set distance $reach
    }
  }
  if {$best eq ""} {
    error "cts: no $clock leaf for [[$pin getInst] getName]"
  }
  $pin disconnect
  $pin connect $best
  puts [format "cts: [[$pin getInst] getName] on %s, %.0f um from its driver" \
    [$best getName] [expr {$distance / double($dbu)}]]
}

# The tree builder left a few registers on a branch net of the H-tree, up
# to 1.4 mm from its driver, where the clock slew reached 250 ps. The nets
# built here (clock_*) hold registers and SRAMs by design and are left as
# they are.
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clock_* [$net getName]]} {
    continue
  }
  set registers {}
  set branch    0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers $iterm
    } else {
      set branch 1
    }
  }
  if {$branch} {
    foreach iterm $registers {
      lappend strays [list $iterm [clock_root $net]]
    }
  }
}
foreach entry $strays {
  hang_on_leaf {*}$entry
}


# ============================================================================
# Balance
# ============================================================================

# Mean clock arrival at the tiles' registers, through the spine
proc tile_arrival {corner} {
  global tile_clocks
  set sum 0.0
  foreach pin $tile_clocks {
    set vertex [lindex [[get_pins [[$pin getInst] getName]/clk] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e9}]
  }
  return [expr {$sum / [llength $tile_clocks] + [tile_insertion $corner]}]
}

# The tiles' registers lie the insertion delay behind their clock pins, and
# that delay grows more from the fast corner to the slow one than the top's
# tree does. Delay buffers go in front of the root of the earlier tree until
# the offset between the tiles' registers and the top's, averaged over both
# corners, crosses its target.
#
# The tile port budgets were set from flat timing of run R9, where the
# tiles' registers came out 0.30 ns after the top's at the slow corner and
# 0.10 ns at the fast one. The station commands into the tiles (0.6 ns)
# need that lead, so the tree keeps a mean offset of 0.20 ns.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Buffers from the tree builder and the spine are legalized before the
# balance is measured. Unlegalized, the top's registers read 0.47 ns later.
join_fences
detailed_placement

set target 0.20
set delays 0
set first  ""
while {1} {
  estimate_parasitics -placement
  set top_slow [mean_clock_arrival clk slow]
  set top_fast [mean_clock_arrival clk fast]
  set slow     [expr {[tile_arrival slow] - $top_slow}]
  set fast     [expr {[tile_arrival fast] - $top_fast}]
  set offset   [expr {($slow + $fast) / 2.0 - $target}]
  puts [format "cts: tiles' registers %+.3f ns from the top's at the slow corner, %+.3f ns at the fast" $slow $fast]
  if {$first eq ""} {
    set first $offset
  }
  if {abs($offset) < 0.03 || $offset * $first < 0 || $delays == 20} {
    break
  }
  set root [expr {$offset > 0 ? [$register_root getName] : "clock_spine_0"}]
  set box  [[$block findInst $root] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $root/A] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
  [[[$block findInst $root] findITerm A] getNet] setSigType CLOCK
  join_fences
  detailed_placement
  incr delays
}
puts "cts: $delays delay buffers"

# The south pair then lies the channel's wire behind the strip. Delay
# buffers at the channel's head bring it to midway between the top's mean
# arrival and the tiles', averaged over both corners, which keeps both its
# offset from the tiles and its distance from the top's mean small.
proc south_arrival {corner} {
  global south_sinks
  set sum 0.0
  foreach sink $south_sinks {
    set pin [lindex $sink 2]
    set vertex [lindex [[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
    set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e9}]
  }
  return [expr {$sum / [llength $south_sinks]}]
}
set south_delays 0
while {1} {
  estimate_parasitics -placement
  set short 0.0
  foreach corner {slow fast} {
    set top [mean_clock_arrival clk $corner]
    set short [expr {$short + (($top + [tile_arrival $corner]) / 2.0 - [south_arrival $corner]) / 2.0}]
  }
  puts [format "cts: south pair %.3f ns ahead of its target" $short]
  if {$short < 0.04 || $south_delays == 6} {
    break
  }
  set box [$channel_head getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$channel_head getName]/A] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clock_south_delay_$south_delays -net_name clock_south_delay_net_$south_delays
  [[$channel_head findITerm A] getNet] setSigType CLOCK
  join_fences
  detailed_placement
  incr south_delays
}
puts "cts: $south_delays south delay buffers"

# ============================================================================
# Timing repair
# ============================================================================

# Port delays count from the mean arrival at the registers, which only a
# built tree gives, so the constraints are read again.
read_sdc constraints/vryheid_mbf/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage $reports/cts_before_repair.rpt

repair_timing -setup -repair_tns 100
repair_hold_inside 0.05

join_fences
detailed_placement
optimize_mirroring_apart build/vryheid_mbf/cts_mirror
check_placement -verbose

estimate_parasitics -placement
report_stage $reports/cts.rpt

write_db $build/cts.odb
