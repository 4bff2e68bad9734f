# ============================================================================
# channels.tcl
# Width and contents of the channels between tiles
# ============================================================================

# Run as: openroad -exit -no_init -no_splash -threads 1 flow/checks/channels.tcl
# CHECK_TOP_FINAL names another database.

set top_final [expr {[info exists ::env(CHECK_TOP_FINAL)] ? $::env(CHECK_TOP_FINAL) : "build/vryheid_mbf/final.odb"}]
set limit     30.0

if {![file exists $top_final]} {
  puts "CHECK FAIL channels: missing $top_final"
  exit 1
}
read_db $top_final

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Tiles, west to east
# ----------------------------------------------------------------------------

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap pair [lsort -integer -index 0 $tiles] {lindex $pair 1}]

if {[llength $tiles] != 4} {
  puts "CHECK FAIL channels: [llength $tiles] instances of mbf_tile, expected 4"
  exit 1
}

foreach inst $tiles {
  set box [$inst getBBox]
  puts [format "%-8s %-6s x %9.2f to %9.2f  y %9.2f to %9.2f um" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# A channel spans the gap between two neighbours' placement boxes and the
# height that both tiles cover. Die pins and margin rows beyond that height
# are not part of it.
set channels {}
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend channels [list [$west getName] [$east getName] [$west_box xMax] [$east_box xMin] \
    [expr {max([$west_box yMin], [$east_box yMin])}] [expr {min([$west_box yMax], [$east_box yMax])}]]
}

# Every instance that is not a block, fill included, because a plain channel
# carries no rows.
set counts [lrepeat [llength $channels] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index 0
  foreach channel $channels {
    lassign $channel west east x0 x1 y0 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    incr index
  }
}

puts ""
puts [format "%-20s %10s %8s %6s" channel "width um" "limit" cells]
set failures {}
foreach channel $channels count $counts {
  lassign $channel west east x0 x1 y0 y1
  set width [expr {($x1 - $x0) / $dbu}]
  puts [format "%-20s %10.2f %8.1f %6d" "$west $east" $width $limit $count]
  if {$x1 < $x0 || $y1 <= $y0} {
    lappend failures "$west and $east overlap or do not face each other"
  }
  if {$width > $limit} {
    lappend failures [format "%s to %s is %.2f um wide" $west $east $width]
  }
  if {$count > 0} {
    lappend failures "$count cells between $west and $east"
  }
}

if {[llength $failures]} {
  puts "CHECK FAIL channels: [join $failures {; }]"
  exit 1
}
puts "CHECK PASS channels"
