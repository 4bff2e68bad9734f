# ============================================================================
# grt.tcl
# Tile antenna cells, global route, repair and fill of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/closing.tcl
set_propagated_clock [all_clocks]

set reports $build/reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ============================================================================
# Antenna cells at the tiles
# ============================================================================

# The tile's abstract carries no antenna areas, so check_antennas and
# repair_antennas cannot see a top wire that charges a gate inside a tile.
# Every tile input gets a diode just outside the tile beside its pin, and
# every top gate that a tile output drives gets one beside it.
set diode_master [[$block getDataBase] findMaster sg13g2_antennanp]
set diode_w      [$diode_master getWidth]
set diode_h      [$diode_master getHeight]
set diodes       0
set no_row       {}

proc row_at {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master tile_antenna_$diodes]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "mbf_tile"} {
    continue
  }
  set edge [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          add_diode $net {*}[$inst getLocation]
        }
      }
      continue
    }
    set pin [$iterm getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin yMax] == [$edge yMax]} {
      lassign {0 1} dx dy
    } elseif {[$pin yMin] == [$edge yMin]} {
      lassign {0 -1} dx dy
    } elseif {[$pin xMin] == [$edge xMin]} {
      lassign {-1 0} dx dy
    } else {
      lassign {1 0} dx dy
    }

    # The rows stop one row short of a tile, so the nearest row is sought
    # within four row heights of the pin.
    set found 0
    for {set step 1} {$step <= 4 && !$found} {incr step} {
      set x_row [expr {$x + $dx * $step * $diode_h}]
      set y_row [expr {$y + $dy * $step * $diode_h}]
      set found [row_at $x_row $y_row]
    }
    if {!$found} {
      lappend no_row [$tile getName]/[[$iterm getMTerm] getName]
      continue
    }
    add_diode $net [expr {$x_row - $diode_w / 2}] [expr {$y_row - $diode_h / 2}]
  }
}
# The pass-through inputs of tiles 1 to 3 face a channel without rows. Their
# nets run 30 um across it from the neighbouring tile's outputs.
puts "grt: $diodes antenna cells at the tiles, [llength $no_row] tile inputs face a channel without rows"

# ============================================================================
# SRAM outputs
# ============================================================================

# An SRAM output drives at most 64 fF, which the extracted wire of the west
# SRAM's read data reached at about 250 um, and repair_design inserts
# nothing on a macro's pin. Each SRAM output whose farthest load lies over
# 150 um away gets a buffer below the pin, past the keep-out.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set reach 0
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found load_x load_y
      set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach > 150 * $dbu} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 12.0}]] \
        -buffer_name sram_buffer_$sram_buffers -net_name sram_buffer_net_$sram_buffers
      incr sram_buffers
    }
  }
}
puts "grt: $sram_buffers SRAM outputs buffered at the pin"

join_fences
detailed_placement
global_connect

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment Metal2-TopMetal1 0.3

global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

# ============================================================================
# Repair on routed parasitics
# ============================================================================

estimate_parasitics -global_routing
report_stage $reports/grt_before_repair.rpt

# The tile budgets assume inputs driven like sg13g2_buf_4. In run R13 a
# station register drove 0.18 pF into a tile pin at 1.14 ns of slew, and a
# reset fan-out buffer as much at 1.12 ns, which cost up to 0.4 ns of the
# tiles' command and reset budgets. Routed nets are buffered to 0.6 ns.
# Placement keeps the kit's limits, because repair to 0.6 ns there filled
# the margin rows and pushed port buffers from their pins.
set_max_transition 0.6 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_hold_inside 0.05

global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental

# ============================================================================
# Antennas and fill
# ============================================================================

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

filler_placement $fill_cells
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage $reports/grt.rpt

write_db $build/grt.odb
