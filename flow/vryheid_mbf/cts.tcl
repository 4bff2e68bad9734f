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
# Register trees
# ============================================================================

# The tree builder puts SRAMs and tiles on one macro tree, whose branch
# points it moved as far as the south margin row here, 0.7 ns apart between
# tiles. Both kinds are taken off the clock for the build. The tiles get a
# spine of their own below, and each profile SRAM joins the register tree.
set tile_clocks {}
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "mbf_tile"} {
    lappend tile_clocks [$inst findITerm clk]
  } elseif {[string match RM_IHPSG13_* $master]} {
    lappend sram_clocks [$inst findITerm A_CLK]
  }
}
set clock_net [[$block findBTerm clk] getNet]
foreach pin [concat $tile_clocks $sram_clocks] {
  $pin disconnect
}

# The kit limits every pin to a fanout of 8, clock nets included. At 200 um
# between buffers the tree across the 7 mm strip was 20 buffers deep.
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     500 \
  -repair_clock_nets \
  -dont_use_dummy_load

set register_root [[lindex [$clock_net getITerms] 0] getInst]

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
# to 1.4 mm from its driver, where the clock slew reached 250 ps.
set strays {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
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

# Each profile SRAM joins the register tree of clk.
foreach pin $sram_clocks {
  hang_on_leaf $pin clk
}

# ============================================================================
# Balance
# ============================================================================

# Mean of the rise and fall max_clock_tree_path of the tile's clock pin
proc tile_insertion {corner} {
  global tile_views
  set file [open $tile_views/mbf_tile_$corner.lib]
  set text [read $file]
  close $file
  regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} \
    $clock_pin -> rise fall
  return [expr {($rise + $fall) / 2.0}]
}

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
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $reports/cts.rpt

write_db $build/cts.odb
