# ============================================================================
# pins.tcl
# Die pins of vryheid_mbf opposite the tile pins they feed
# ============================================================================

set stage_input build/vryheid_mbf/floorplan.odb
source [file dirname [info script]]/load.tcl

# Pins are given by their centre and pulled onto the die edge
suppress_message PPL 70

set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# Die port on a net, directly or through the gates that drive the pin
proc port_of {net depth} {
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set port [port_of [$output getNet] [expr {$depth - 1}]]
        if {$port ne ""} {
          return $port
        }
      }
    }
  }
  return ""
}

# Pins in a line from x, y in steps of dx, dy
proc pin_line {names layer x y dx dy} {
  set size [expr {$layer eq "Metal2" ? {0.2 0.8} : {0.8 0.2}}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

proc ports_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ============================================================================
# South, west and east: opposite the tile pins
# ============================================================================

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set tiles [lmap pair [lsort -dictionary -index 0 $tiles] {lindex $pair 1}]

set placed 0
foreach tile $tiles {
  set master [$tile getMaster]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set port [port_of $net 3]
    if {$port eq ""} {
      continue
    }
    set box [$iterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pin [[$iterm getMTerm] getBBox]
    if {[$pin yMin] == 0} {
      pin_line [$port getName] Metal2 $x 0 0 0
    } elseif {[$pin xMin] == 0} {
      pin_line [$port getName] Metal3 0 $y 0 0
    } elseif {[$pin xMax] == [$master getWidth]} {
      pin_line [$port getName] Metal3 $die_w $y 0 0
    } else {
      continue
    }
    incr placed
  }
}
puts "pins: $placed pins opposite tile pins"

# Strobe and fire at the foot of the channel between tiles 1 and 2
set left  [[[lindex $tiles 1] getBBox] xMax]
set right [[[lindex $tiles 2] getBBox] xMin]
set foot  [expr {round(($left + $right) / 2.0 / $dbu / 0.48) * 0.48}]
pin_line {adc_strobe tx_fire} Metal2 [expr {$foot - 1.92}] 0 3.84 0

# Output stream on the east edge, centred on the north strip. At a pitch of
# 0.84 um the port buffers stacked beside the pins reached 20 um from them,
# so the pins take every fourth track.
set strip_y [expr {[[[lindex $tiles 3] getBBox] yMax] / double($dbu)}]
set beam    [ports_matching beam_*]
set y       [expr {round(($strip_y + $die_h) / 2.0 / 0.42) * 0.42 - [llength $beam] / 2 * 1.68}]
pin_line $beam Metal3 $die_w $y 0 1.68

# ============================================================================
# North: APB to the west of the SRAMs, scan to the east, clock in between
# ============================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend srams [$inst getBBox]
  }
}
set sram_west [expr {min([[lindex $srams 0] xMin], [[lindex $srams 1] xMin]) / double($dbu)}]
set sram_east [expr {max([[lindex $srams 0] xMax], [[lindex $srams 1] xMax]) / double($dbu)}]
set centre    [expr {round(($sram_west + $sram_east) / 2.0 / 0.48) * 0.48}]

pin_line {rst_n clk trigger} Metal2 [expr {$centre - 2.88}] $die_h 2.88 0

set apb [concat {pclk presetn} [ports_matching apb_*]]
pin_line [lreverse $apb] Metal2 [expr {round(($sram_west - 20.0) / 0.48) * 0.48}] $die_h -1.92 0

set scan [concat {scan_en scan_mode} [ports_matching scan_in*] [ports_matching scan_out*]]
pin_line $scan Metal2 [expr {round(($sram_east + 20.0) / 0.48) * 0.48}] $die_h 1.92 0

# ============================================================================
# Save
# ============================================================================

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}

write_db $build/pins.odb
