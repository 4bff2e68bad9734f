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
