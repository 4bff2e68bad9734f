# ============================================================================
# eco.tcl
# Hold ECO on the routed and repaired vryheid_mbf
# ============================================================================
#
# The repair stage judges hold on the extraction of the first route. Its own
# incremental route then moves wires again, and sign-off extracts each corner
# on its own. In run R23 one tile input that the repair saw above its 0.05 ns
# margin, u_tile0/seq_tx_code[1], came out at +0.0043 ns on the flow's
# extraction of the final top and at -0.0014 ns in sign-off at the fast
# corner, in both modes.
#
# This stage extracts the repaired database again and puts a hold cell in
# front of each endpoint that lacks MARGIN in either mode at either corner,
# then routes the changed nets incrementally. MARGIN covers the 5.7 ps by
# which the flow's single extraction read that endpoint above sign-off's
# fast-corner extraction (R23), with room for the second route.
#
# The stage first evens out the top's clock tree on the same extraction.
# The tree is balanced at the tree stage on estimated wires, and in run R23
# the routed tree read differently at the slow corner: leaves with one to
# three sinks, and those nearest the root, came out up to 0.4 ns ahead of
# the latest station leaves (north strip spread 0.379 ns against 0.35), and
# the south pair came out at the strip's mean, 0.345 ns ahead of the tiles'
# registers (limit 0.25), where the tree stage had placed it midway between
# the two. A clock buffer in front of each early leaf, and in front of the
# south pair's leaf, is judged here on the routed wires instead.
#
# The cell is the smallest that gives the margin. Most endpoints here are
# tile inputs, whose wire from the top counts against the tile's port budget
# at the slow corner (doc/budgets.rst), so sg13g2_buf_1 is tried first and a
# delay cell only where the buffer is not enough.

set stage_input build/vryheid_mbf/repair.odb
set eco_dir [file dirname [info script]]
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/closing.tcl
set_propagated_clock [all_clocks]

set reports $build/reports
set margin  0.03
set min_setup 0.5

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ----------------------------------------------------------------------------
# Hold on the extracted repaired database, in both modes
# ----------------------------------------------------------------------------

# Extraction runs in a session of its own (extract.tcl)
proc extract_in_session {db spef} {
  global eco_dir
  set ::env(EXTRACT_DB)   $db
  set ::env(EXTRACT_SPEF) $spef
  file delete -force $spef
  exec openroad -exit -no_init -no_splash -threads [ord::thread_count] \
    -log [file rootname $spef]_extract.log $eco_dir/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "eco: the extraction session wrote no $spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

extract_in_session $stage_input $build/eco_before.spef
report_stage $reports/eco_before.rpt

proc shift_endpoints {db spef out margin} {
  global eco_dir
  set ::env(SHIFT_HOLD_DB)     $db
  set ::env(SHIFT_HOLD_SPEF)   $spef
  set ::env(SHIFT_HOLD_OUT)    $out
  set ::env(SHIFT_HOLD_MARGIN) $margin
  file delete -force $out
  exec openroad -exit -no_init -no_splash -threads [ord::thread_count] \
    -log [file rootname $out].log $eco_dir/shift_hold.tcl >@ stdout 2>@ stderr
  if {![file exists $out]} {
    error "eco: the shift hold session wrote no $out"
  }
  set found {}
  set file [open $out]
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: unreadable line in $out: $line"
    }
    dict set found [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $found
}

# Endpoints below the margin in func, by name, with their worst slack
proc func_endpoints {margin} {
  set found {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
        -group_path_count 10000 -endpoint_path_count 1] {
      set name  [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [dict get $found $name]} {
        dict set found $name $slack
      }
    }
  }
  return $found
}

proc worst_hold {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Clock tree of clk
# ----------------------------------------------------------------------------

set snapshot [routed_snapshot]
remove_fillers
global_route -start_incremental

# The top's own sinks of clk, by the clock cell that drives them, with the
# south pair apart
proc clock_leaves {} {
  global block
  sta::worst_slack_cmd max
  set leaves {}
  set south  {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?dfr} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match RM_IHPSG13_* $master]} {
      set iterm [$inst findITerm A_CLK]
    } else {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[regexp {^(strobe_q|fire_south_q)\$} [$inst getName]]} {
      dict lappend south [$driver getName] $pin
    } else {
      dict lappend leaves [$driver getName] $pin
    }
  }
  return [list $leaves $south]
}

# Clock arrival in ns at one pin and corner, midway between early and late.
# The timing is brought up to date first, since at_vertex reads the
# arrivals that the last update left.
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e9}]
}
proc arrivals {pins corner} {
  return [lmap pin $pins {arrival $pin $corner}]
}
proc mean_arrival {pins corner} {
  set values [arrivals $pins $corner]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc min_arrival {pins corner} {
  return [tcl::mathfunc::min {*}[arrivals $pins $corner]]
}
proc max_arrival {pins corner} {
  return [tcl::mathfunc::max {*}[arrivals $pins $corner]]
}

# Mean arrival at the tiles' registers: each tile's clock pin plus the
# insertion delay that its view gives (tile_insertion, closing.tcl)
proc tiles_arrival {corner} {
  global block
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mbf_tile"} {
      set pin [get_pins [$inst getName]/clk]
      set sum [expr {$sum + [arrival $pin $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count + [tile_insertion $corner]}]
}

proc report_tree {report} {
  lassign [clock_leaves] leaves south
  set strip [concat {*}[dict values $leaves]]
  foreach corner {slow fast} {
    puts_report $report [format "eco: %s corner: strip %.3f to %.3f ns (spread %.3f, mean %.3f), south pair %.3f, tiles' registers %.3f" \
      $corner [min_arrival $strip $corner] [max_arrival $strip $corner] \
      [expr {[max_arrival $strip $corner] - [min_arrival $strip $corner]}] [mean_arrival $strip $corner] \
      [mean_arrival [concat {*}[dict values $south]] $corner] [tiles_arrival $corner]]
  }
}

set_propagated_clock [all_clocks]
report_tree $reports/eco_before.rpt

# A clock buffer goes in front of a leaf until its earliest sink lies within
# LEAF_WINDOW of the strip's latest at the slow corner, where the spread is
# largest (R23: 0.379 ns slow, 0.169 ns fast). The flow's extraction read
# that spread 0.03 ns smaller than sign-off's, so the window leaves 0.08 ns
# of the 0.35 ns limit for that, the second route and the check's margin.
set leaf_window 0.27
set clock_cells 0
set log [open $reports/eco_clock.rpt w]
puts $log "# clock ECO on the routed top: leaf, sinks, earliest and mean arrival before and after (slow, ns), buffers"
lassign [clock_leaves] leaves south
set latest [max_arrival [concat {*}[dict values $leaves]] slow]
dict for {leaf pins} $leaves {
  set before [min_arrival $pins slow]
  set mean   [mean_arrival $pins slow]
  set added 0
  while {[min_arrival $pins slow] < $latest - $leaf_window && $added < 3} {
    set inst [$block findInst $leaf]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $leaf/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_eco_$clock_cells -net_name clock_eco_net_$clock_cells
    [[$inst findITerm A] getNet] setSigType CLOCK
    incr added
    incr clock_cells
  }
  if {$added} {
    puts $log [format "%-24s %3d %8.3f %8.3f %8.3f %8.3f %d" $leaf [llength $pins] $before $mean \
      [min_arrival $pins slow] [mean_arrival $pins slow] $added]
  }
}

# The south pair is measured against the tiles' registers at the slow
# corner, where the strip leads the tiles most (0.40 ns in R23, 0.11 ns at
# the fast corner). Midway between the two, as the tree stage aims it, left
# the pair 0.23 ns from the tiles on the flow's extraction, too close to the
# 0.25 ns limit. Buffers go in until the pair lies within SOUTH_OFFSET of the
# tiles at the slow corner, and stop before it passes them by as much at the
# fast one.
set south_offset 0.12
set south_pins [concat {*}[dict values $south]]
set south_leaf [lindex [dict keys $south] 0]
if {[dict size $south] != 1 || [llength $south_pins] != 2} {
  error "eco: the south pair is not two registers on one leaf: $south"
}
set south_added 0
while {1} {
  set slow [expr {[tiles_arrival slow] - [mean_arrival $south_pins slow]}]
  set fast [expr {[tiles_arrival fast] - [mean_arrival $south_pins fast]}]
  puts $log [format "south pair %.3f ns ahead of the tiles' registers at the slow corner, %.3f at the fast, after %d buffers" \
    $slow $fast $south_added]
  if {$slow < $south_offset + 0.04 || $fast < -$south_offset || $south_added == 6} {
    break
  }
  set inst [$block findInst $south_leaf]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $south_leaf/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_eco_$clock_cells -net_name clock_eco_net_$clock_cells
  [[$inst findITerm A] getNet] setSigType CLOCK
  incr south_added
  incr clock_cells
}
close $log
puts "eco: $clock_cells clock buffers, $south_added of them for the south pair"
report_tree $reports/eco_before.rpt

# The shift session reads the tree as changed here
write_db $build/eco_clock.odb

# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------

set func  [func_endpoints $margin]
set shift [shift_endpoints $build/eco_clock.odb $build/eco_before.spef $build/eco_shift_before.txt $margin]
puts "eco: [dict size $func] endpoints below $margin ns in func, [dict size $shift] in shift"

# Each short endpoint with its worst slack in each mode; a mode in which it
# keeps the margin counts as the margin
set short {}
foreach {mode found} [list func $func shift $shift] {
  dict for {name slack} $found {
    if {![dict exists $short $name]} {
      dict set short $name [dict create func $margin shift $margin]
    }
    dict set short $name $mode $slack
  }
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

set log [open $reports/eco_cells.rpt w]
puts $log "# hold ECO on the routed top, margin $margin ns"
puts $log [format "# %-40s %-5s %9s %9s %9s %s" endpoint mode before setup after cell]
puts $log "# before: worst hold of either mode; after: that plus the gain read in func, on unrouted new nets"
set added 0
dict for {name slacks} $short {
  set before [expr {min([dict get $slacks func], [dict get $slacks shift])}]
  set mode   [expr {[dict get $slacks func] <= [dict get $slacks shift] ? "func" : "shift"}]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts $log [format "  %-40s %-5s %9.4f %9s %9s left: a die port" $name $mode $before - -]
    continue
  }
  set path  [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  set setup [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
  if {$setup < $min_setup} {
    puts $log [format "  %-40s %-5s %9.4f %9.4f %9s left: setup below $min_setup ns" $name $mode $before $setup -]
    continue
  }
  # The gain is read in func, which this session holds; a shift endpoint
  # gets the same gain on the same path.
  set func_before [worst_hold $pin]
  set cell sg13g2_buf_1
  insert_buffer -buffer_cell $cell -load_pins [hold_cell_loads $pin] \
    -buffer_name hold_eco_$added -net_name hold_eco_net_$added
  set inst {}
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [[$iterm getInst] getName]
    }
  }
  if {![string match *hold_eco_* $inst]} {
    error "eco: no hold cell drives $name after insert_buffer"
  }
  # With no hold check in func (an input that is asynchronous there), the
  # gain cannot be read here and the endpoint takes the delay cell.
  if {$func_before > 1e8} {
    replace_cell $inst sg13g2_dlygate4sd1_1
    set cell  sg13g2_dlygate4sd1_1
    set after -
  } else {
    set gain [expr {[worst_hold $pin] - $func_before}]
    if {$before + $gain < $margin} {
      replace_cell $inst sg13g2_dlygate4sd1_1
      set cell sg13g2_dlygate4sd1_1
      set gain [expr {[worst_hold $pin] - $func_before}]
    }
    set after [format %.4f [expr {$before + $gain}]]
  }
  puts $log [format "  %-40s %-5s %9.4f %9.4f %9s %s" $name $mode $before $setup $after $cell]
  incr added
}
close $log
puts "eco: $added hold cells"

join_fences
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

set rerouted [unroute_changed $snapshot]
puts "eco: $rerouted nets rerouted"

global_route -end_incremental

filler_placement $fill_cells
global_connect

route_with_diodes $reports/eco_drc.rpt

check_placement -verbose
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  error "eco: antenna violations remain, see $reports/eco_antennas.rpt"
}

write_db $build/eco.odb

# ----------------------------------------------------------------------------
# Hold after the ECO, on a new extraction
# ----------------------------------------------------------------------------

# These figures are the flow's own reading; sign-off judges the final top.
extract_in_session $build/eco.odb $build/eco_after.spef
report_stage $reports/eco_after.rpt
report_tree $reports/eco_after.rpt
set func  [func_endpoints $margin]
set shift [shift_endpoints $build/eco.odb $build/eco_after.spef $build/eco_shift_after.txt $margin]
foreach {mode found} [list func $func shift $shift] {
  dict for {name slack} $found {
    puts_report $reports/eco_after.rpt [format "eco: %s hold %.4f ns at %s, below the margin after the ECO" $mode $slack $name]
    puts [format "eco: %s hold %.4f ns at %s, below the margin after the ECO" $mode $slack $name]
  }
}
