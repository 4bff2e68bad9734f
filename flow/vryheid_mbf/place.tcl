# ============================================================================
# place.tcl
# Placement, scan chains and port buffers of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/pdn.odb
source [file dirname [info script]]/load.tcl

set reports $build/reports
file mkdir $reports

# ============================================================================
# Global placement
# ============================================================================

# Signals up to TopMetal1, TopMetal2 for power only
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

global_placement -density 0.60 -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

# The chains run through the placed scan flip-flops in bands of 50 um from
# west to east, up and down in turn. The stitcher of the tool can only make
# new ports, so the chains are linked here onto scan_in and scan_out 8 to 11,
# beside the tiles' chains 0 to 7.
proc stitch {cells port} {
  global block

  # A chain must not end on the first stage of a synchronizer
  set end [expr {[llength $cells] - 1}]
  while {[string match *sync*/*stage1_q* [[lindex $cells $end] getName]]} {
    incr end -1
  }
  set cells [concat [lreplace $cells $end $end] [list [lindex $cells $end]]]

  set scan_en  [[$block findBTerm scan_en] getNet]
  set previous [[$block findBTerm scan_in\[$port\]] getNet]
  foreach cell $cells {
    [$cell findITerm SCE] connect $scan_en
    [$cell findITerm SCD] connect $previous
    set q [$cell findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_q_[$cell getId]]
    }
    set previous [$q getNet]
  }

  # The RTL ties the unstitched outputs low through a buffer each
  set scan_out [$block findBTerm scan_out\[$port\]]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts "place: chain $port holds [llength $cells] flip-flops and ends on [[lindex $cells end] getName]"
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$x / (50 * $dbu)}]
  set key  [expr {$band % 2 ? -$y : $y}]
  dict lappend flops [[[$inst findITerm CLK] getNet] getName] [list $band $key $inst]
}

set core [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops clk]]] {lindex $entry 2}]
set apb  [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops pclk]]] {lindex $entry 2}]
set part [expr {([llength $core] + 2) / 3}]

stitch [lrange $core 0 [expr {$part - 1}]] 8
stitch [lrange $core $part [expr {2 * $part - 1}]] 9
stitch [lrange $core [expr {2 * $part}] end] 10
stitch $apb 11

# ============================================================================
# Port buffers
# ============================================================================

# The scan controls are left free until electrical repair is done, because
# buffer_ports and repair_design pass over nets held by case analysis. The
# clocks get their root buffers with the tree.
unset_case_analysis [get_ports {scan_en scan_mode}]

buffer_ports -inputs -outputs

# Each port buffer moves next to its pin, inside the margin row or strip on
# that edge, and detailed placement finds it a site there.
set die   [$block getDieArea]
set inset [expr {round(4.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $x))}]
  set y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $y))}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Electrical repair and legal placement
# ============================================================================

# Synthesis shares one tie cell among every constant input of a module
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Spare islands over the north strip. The top's cell area grows by about a
# third after this point, so the islands take 1.3% of it here to stay near
# 1% of the routed cells.
source flow/common/spares.tcl
set spare_share 0.013
set strip_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
  }
}
add_spares 0 [expr {$strip_y / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]

# The command, delay and reset nets run up to 3.5 mm along the strip. Without
# a length bound repair leaves them on one driver with slews near 3 ns.
estimate_parasitics -placement
repair_design -max_wire_length 800

# The functional constraints hold again from here
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port buffers, tie cells and repair buffers that lie in a fence join it.
# Legalization would otherwise push them out, into the narrow margin rows.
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
      break
    }
  }
}

detailed_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net has cells or shapes that do not reach its pins"
  }
}

write_db  $build/place.odb
write_def $build/place.def

# ============================================================================
# Placed timing at the slow corner
# ============================================================================

estimate_parasitics -placement

# Setup is worst at the slow corner, so the figures over both corners are
# the slow ones.
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3              > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 5 -corner slow \
  -fields {slew cap fanout} -digits 3 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators \
  > $reports/place_electrical.rpt
report_design_area

foreach file {place_wns place_tns} {
  puts "place: [string trim [read [open $reports/$file.rpt]]]"
}
