# ============================================================================
# closing.tcl
# Procedures shared by the top's tree and route stages
# ============================================================================

# Cells created since placement join the fence they were put in. Detailed
# placement keeps every other cell out of a fence, and would push them into
# the narrow margin rows or the channels' mouths.
proc join_fences {} {
  global block
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set inside 0
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {$inside} {
        [lindex [$region getGroups] 0] addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

# Hold repair on estimated wires, with the nets into the tiles and from the
# die's inputs held untouched. On those nets the estimates of run R13 asked
# for sg13g2_dlygate4sd3_1 cells (0.59 ns at the slow corner) that flat
# timing on extracted wires did not need, and each one used a tile's input
# budget. Hold on them is repaired after the first route, on extracted
# wires (repair.tcl).
proc repair_hold_inside {margin} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mbf_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set held [$iterm getNet] 1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      dict set held [$bterm getNet] 1
    }
  }
  foreach net [dict keys $held] {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $margin
  foreach net [dict keys $held] {
    $net setDoNotTouch 0
  }
  puts "repair: hold repaired with [dict size $held] nets into the tiles and from die inputs held"
}

# Setup at the slow corner and hold at both, with skew, area and the
# electrical limits, into one report
proc report_stage {report} {
  set file [open $report w]
  close $file
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts_report $report "$corner corner, $delay paths"
      report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3 >> $report
    }
  }
  report_tns -max -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_clock_skew -setup -digits 3 >> $report
  report_clock_skew -hold -digits 3 >> $report
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 >> $report
  }
  tee -file $report -append -quiet {report_design_area}
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    -fields {slew cap fanout} -digits 3 >> $report
}

proc puts_report {report line} {
  set file [open $report a]
  puts $file $line
  close $file
}

# Plain fill only. The kit's decap cells break M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed route, then up to three rounds for a net that still breaks the
# antenna ratio. Each round lifts the fill, adds a diode, and routes again.
proc route_with_diodes {report} {
  global fill_cells
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    join_fences
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
}

# ============================================================================
# Incremental route after an edit of the routed database
# ============================================================================

# The pins of each net and the place of each cell, before an edit
proc routed_snapshot {} {
  global block
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  return [list $connections $locations]
}

# Each net whose pins changed or moved since the snapshot loses its wires,
# so that the incremental route lays it again. Returns the count.
proc unroute_changed {snapshot} {
  global block
  lassign $snapshot connections locations
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins    [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    set changed [expr {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne $pins}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $locations $name] || [dict get $locations $name] ne [[$iterm getInst] getLocation]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  return $rerouted
}

# The load pins of a hold cell in front of PIN. A tile input takes its
# antenna cell along to the new net, since the cell guards the tile's gate.
proc hold_cell_loads {pin} {
  set loads [list $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend loads [get_pins [[$other getInst] getName]/A]
      }
    }
  }
  return $loads
}

# ============================================================================
# Clock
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
