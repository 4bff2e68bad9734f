# ============================================================================
# utilization.tcl
# Tile utilization of the placed and routed databases
# ============================================================================

# Run as: openroad -exit -no_init -no_splash -threads 1 flow/checks/utilization.tcl
# CHECK_TILE_PLACE, CHECK_TILE_FINAL and CHECK_TOP_FINAL name other databases.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set tile_place [setting CHECK_TILE_PLACE build/mbf_tile/place.odb]
set tile_final [setting CHECK_TILE_FINAL build/mbf_tile/final.odb]
set top_final  [setting CHECK_TOP_FINAL  build/vryheid_mbf/final.odb]
set floor      51.0
set limit      52.0
set failures   {}

# ----------------------------------------------------------------------------
# Areas of one database
# ----------------------------------------------------------------------------

# Cells are every instance that is neither a block nor fill, as in the
# resizer's design area. Fill and decap cells (class CORE SPACER in this kit)
# are left out. Antenna diodes count as cells, and so would tap cells, but
# the kit has none.
proc areas {block} {
  set dbu  [expr {double([$block getDbUnitsPerMicron])}]
  set cell  0.0
  set macro 0.0
  set fill  0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } elseif {[$master isFiller]} {
      set fill [expr {$fill + $area}]
    } else {
      set cell [expr {$cell + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  return [dict create cell $cell macro $macro fill $fill count $count core $core_area]
}

proc measure_file {file} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "no design in $file"
  }
  set result [areas [$chip getBlock]]
  odb::dbDatabase_destroy $db
  return $result
}

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

set rows     {}
set measured {}
if {[catch {
  # The routed tile is the main database, so the resizer's own figures can be
  # compared with the sum below.
  if {![file exists $tile_final]} {
    error "missing $tile_final"
  }
  read_db $tile_final
  set final [areas [ord::get_db_block]]
  set design [expr {[rsz::design_area] * 1e12}]
  set resizer [expr {[rsz::utilization] * 100.0}]
  report_design_area

  lappend rows "tile placed" $tile_place [measure_file $tile_place]
  lappend rows "tile routed" $tile_final $final
  lappend rows "top routed"  $top_final  [measure_file $top_final]
} message]} {
  puts "CHECK FAIL utilization: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts [format "%-12s %8s %12s %12s %12s %12s %8s" database cells "cells um2" "macros um2" "fill um2" "core um2" util]
foreach {name file values} $rows {
  dict with values {}
  if {$count == 0 || $core <= 0.0} {
    puts "CHECK FAIL utilization: no cells or no core area in $file"
    exit 1
  }
  set util [expr {($cell + $macro) / $core * 100.0}]
  puts [format "%-12s %8d %12.0f %12.0f %12.0f %12.0f %7.2f%%" $name $count $cell $macro $fill $core $util]
  dict set values util $util
  dict set measured $name $values
}
puts ""

set routed [dict get $measured "tile routed"]
set sum [expr {[dict get $routed cell] + [dict get $routed macro]}]
puts [format "resizer design area %.0f um2, utilization %.2f%%" $design $resizer]
if {abs($sum - $design) > 1e-4 * $design} {
  lappend failures [format "cells plus macros %.0f um2 differ from the resizer's %.0f um2" $sum $design]
}

set util [dict get $routed util]
puts [format "routed tile %.2f%%, band %.1f%% to %.1f%%" $util $floor $limit]
if {$util > $limit} {
  lappend failures [format "routed tile at %.2f%%, above %.1f%%" $util $limit]
}

# Below the band the outline gives area away.
if {$util < $floor} {
  lappend failures [format "routed tile at %.2f%%, below %.1f%%" $util $floor]
}

if {[llength $failures]} {
  puts "CHECK FAIL utilization: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS utilization"
