# ============================================================================
# floorplan.tcl
# Die, tiles, profile SRAMs, rows and keep-outs of vryheid_mbf
# ============================================================================

source [file dirname [info script]]/load.tcl

proc grid_up {value pitch} {
  return [expr {round(ceil($value / $pitch - 1e-6) * $pitch * 1000) / 1000.0}]
}

proc grid_down {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

# ============================================================================
# Sizes
# ============================================================================

set site   [[[$block getDataBase] findMaster sg13g2_inv_1] getSite]
set site_w [expr {[$site getWidth] / double($dbu)}]
set row_h  [expr {[$site getHeight] / double($dbu)}]

# Macros by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    mbf_tile                        { lappend tiles [list [$inst getName] $inst] }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend srams [list [$inst getName] $inst] }
  }
}
set tiles [lmap pair [lsort -dictionary -index 0 $tiles] {lindex $pair 1}]
set srams [lmap pair [lsort -dictionary -index 0 $srams] {lindex $pair 1}]
if {[llength $tiles] != 4 || [llength $srams] != 2} {
  error "expected four tiles and two profile SRAMs, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_w      [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h      [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_w      [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h      [expr {[$sram_master getHeight] / double($dbu)}]

# Measured cell area of the logic that shares the centre with the SRAMs
set centre_area 0.0
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match u_station*/* [$inst getName]] && ![string match u_output/* [$inst getName]]} {
    set centre_area [expr {$centre_area + $area}]
  }
}

# Span of the tile pins on its north edge
set north_pins {}
foreach mterm [$tile_master getMTerms] {
  set box [$mterm getBBox]
  if {[$box yMax] == [$tile_master getHeight]} {
    lappend north_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set north_pins [lsort -real $north_pins]
set corridor_x [expr {([lindex $north_pins 0] + [lindex $north_pins end]) / 2.0}]

# ----------------------------------------------------------------------------
# Margins and channels
# ----------------------------------------------------------------------------

set utilization 0.52
set keepout     10.0
set sram_gap    40.0
set south_depth [grid_up 15.0 $row_h]
set west_depth  [grid_up 15.0 $site_w]
set tile_pitch  [grid_down [expr {$tile_w + 30.0}] $site_w]
set channel     [expr {$tile_pitch - $tile_w}]

# The centre logic sits in a band under the SRAM pair at the utilization
# target. The strip is that band, a keep-out and the SRAMs, which end flush
# with the north edge.
set band_w      [expr {2 * $sram_w + $sram_gap}]
set band_depth  [expr {$centre_area / $utilization / $band_w}]
set north_depth [expr {$sram_h + $keepout + $band_depth}]

set tile_x0 $west_depth
set tile_y  $south_depth
set die_w   [grid_up [expr {$tile_x0 + 3 * $tile_pitch + $tile_w + 15.0}] $site_w]
set die_h   [grid_up [expr {$tile_y + $tile_h + $north_depth}] $row_h]
set strip_y [expr {$tile_y + $tile_h}]

puts [format "floorplan: cells %.0f um2, centre logic %.0f um2" $cell_area $centre_area]
puts [format "floorplan: die %.2f x %.2f um (%.2f to 1), channel %.2f um, north strip %.2f um" \
  $die_w $die_h [expr {$die_w / $die_h}] $channel [expr {$die_h - $strip_y}]]

# ============================================================================
# Die and rows
# ============================================================================

# The rows reach the die edge, so the margin rows hold the port buffers
# right beside their pins.
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site CoreSite

# Tracks on the cell grid for Metal1 to Metal5
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Macros
# ============================================================================

# Tiles west to east, on the cell grid so their pins meet the top tracks
set n 0
foreach tile $tiles {
  set x [expr {$tile_x0 + $n * $tile_pitch}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
  $tile setPlacementStatus FIRM
  incr n
}

# Profile SRAMs at the centre of the north edge, pins facing south
set centre_x [expr {$die_w / 2.0}]
set sram_y   [grid_down [expr {$die_h - $sram_h}] 0.42]
set sram_x   [list [grid_down [expr {$centre_x - $sram_gap / 2.0 - $sram_w}] $site_w] \
                   [grid_up   [expr {$centre_x + $sram_gap / 2.0}] $site_w]]
foreach sram $srams x $sram_x {
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0 -exact
  $sram setPlacementStatus FIRM
}

cut_rows

# ============================================================================
# Keep-outs
# ============================================================================

# Keep-outs are made by taking the rows out. Hard placement blockages would do
# the same for legalization, but global placement adds the area of every
# blockage to each fence region and then diverges (GPL-0302, GPL-0304).
proc clear_rows {x0 y0 x1 y1} {
  global block dbu
  set box_x0 [expr {round($x0 * $dbu)}]
  set box_x1 [expr {round($x1 * $dbu)}]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= round($y0 * $dbu) || [$bbox yMin] >= round($y1 * $dbu)
        || [$bbox xMax] <= $box_x0 || [$bbox xMin] >= $box_x1} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($box_x0 - $row_x) / $pitch}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $left $pitch
    }
    set start [expr {($box_x1 - $row_x + $pitch - 1) / $pitch}]
    if {$start < $sites} {
      odb::dbRow_create $block ${name}_e $site [expr {$row_x + $start * $pitch}] $row_y $orient \
        HORIZONTAL [expr {$sites - $start}] $pitch
    }
  }
}

# Ring around each SRAM, clipped at the die
foreach sram $srams {
  set box [$sram getBBox]
  clear_rows [expr {max(0.0, [$box xMin] / double($dbu) - $keepout)}] \
             [expr {max(0.0, [$box yMin] / double($dbu) - $keepout)}] \
             [expr {min($die_w, [$box xMax] / double($dbu) + $keepout)}] \
             [expr {min($die_h, [$box yMax] / double($dbu) + $keepout)}]
}

# Channels between tiles carry routing only
for {set n 0} {$n < 3} {incr n} {
  set x0 [expr {$tile_x0 + $n * $tile_pitch + $tile_w}]
  clear_rows $x0 $tile_y [expr {$x0 + $channel}] $strip_y
}

# ============================================================================
# Regions
# ============================================================================

# A region may be given further boxes as {x0 y0 x1 y1} lists.
proc fence {name x0 y0 x1 y1 insts {boxes {}}} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box [linsert $boxes 0 [list $x0 $y0 $x1 $y1]] {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
      [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: region $name holds [llength $insts] cells"
}

proc cells_matching {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers whose outputs enter a tile
proc tile_drivers {insts} {
  set found {}
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq "mbf_tile"} {
          lappend found $inst
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Each station above the pin corridor of its tile, 400 um wide. The station
# registers that drive the tile's command and delay pins keep to the rows
# just above those pins: placed anywhere in the station, they drove up to
# 0.16 pF and used the tile's 0.6 ns input budget (run R14). The station's
# own region leaves that box out, since the detailed placer cannot place a
# cell of one region inside another that overlaps it (DPL-0017).
set station_half 200.0
set pins_half    120.0
set pins_depth   [expr {10 * $row_h}]
for {set n 0} {$n < 4} {incr n} {
  set x       [expr {$tile_x0 + $n * $tile_pitch + $corridor_x}]
  set cells   [cells_matching u_station$n/*]
  set drivers [tile_drivers $cells]
  set rest    {}
  foreach inst $cells {
    if {$inst ni $drivers} {
      lappend rest $inst
    }
  }
  set pins_top [expr {$strip_y + $pins_depth}]
  fence station${n}_pins [expr {$x - $pins_half}] $strip_y [expr {$x + $pins_half}] $pins_top $drivers
  fence station$n [expr {$x - $station_half}] $pins_top [expr {$x + $station_half}] $die_h $rest \
    [list [list [expr {$x - $station_half}] $strip_y [expr {$x - $pins_half}] $pins_top] \
          [list [expr {$x + $pins_half}] $strip_y [expr {$x + $station_half}] $pins_top]]
}

# Rounding and output register at the east end, beside the beam pins
fence output [expr {$die_w - 2 * $station_half}] $strip_y $die_w $die_h [cells_matching u_output/*]

# Gates between a cell and the registers that feed it
proc fanin_cone {inst} {
  set cone [list $inst]
  if {[[$inst getMaster] isSequential]} {
    return $cone
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lappend cone {*}[fanin_cone [[$net getFirstOutput] getInst]]
  }
  return $cone
}

# The strobe register and the last tx_fire stage sit in the south row at the
# foot of the channel between tiles 1 and 2, where their pins are.
set south_cells [fanin_cone [[[[$block findBTerm tx_fire] getNet] getFirstOutput] getInst]]
foreach iterm [[[$block findBTerm adc_strobe] getNet] getITerms] {
  lappend south_cells [$iterm getInst]
}
set x [expr {$tile_x0 + $tile_pitch + $tile_w + $channel / 2.0}]
fence south [expr {$x - 60.0}] 0 [expr {$x + 60.0}] $south_depth $south_cells

# ============================================================================
# Save
# ============================================================================

write_db $build/floorplan.odb
