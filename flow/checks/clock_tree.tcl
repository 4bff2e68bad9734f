# ============================================================================
# clock_tree.tcl
# Flat clock insertion and spread of both levels
# ============================================================================

# Run as: CLOCK_CORNER=slow sta -no_init -exit flow/checks/clock_tree.tcl
# TILE_OUT and TOP_OUT name other sign-off folders, as for flat timing.

proc fail {message} {
  puts "CHECK FAIL clock_tree: $message"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set role     [setting CLOCK_CORNER ""]
set tile_out [setting TILE_OUT build/signoff/mbf_tile]
set top_out  [setting TOP_OUT build/signoff/vryheid_mbf]

# Limits in ns at each corner; a dash is reported without a limit.
switch $role {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set limits {die_insertion 3.0 tile_insertion 1.5 tile_spread 0.25 tile_means 0.15 pclk_spread 0.25
                strip_spread 0.35 south_offset 0.25 top_spread 0.60}
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set limits {die_insertion - tile_insertion - tile_spread 0.25 tile_means 0.15 pclk_spread 0.25
                strip_spread 0.35 south_offset 0.25 top_spread 0.60}
  }
  default {
    fail "CLOCK_CORNER is '$role', not slow or fast"
  }
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set inputs [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib \
  $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_corner}.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_${sram_corner}.lib \
  $tile_out/layout/final.v $top_out/layout/final.v \
  $tile_out/parasitics/$cell_corner.spef $top_out/parasitics/$cell_corner.spef]
foreach file $inputs {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

if {[catch {
  foreach file [lrange $inputs 0 2] {
    read_liberty $file
  }
  read_verilog $tile_out/layout/final.v
  read_verilog $top_out/layout/final.v
  link_design vryheid_mbf

  set ::clock_tree_built 1
  read_sdc constraints/vryheid_mbf/func.sdc

  read_spef $top_out/parasitics/$cell_corner.spef
  foreach tile {0 1 2 3} {
    read_spef -path u_tile$tile $tile_out/parasitics/$cell_corner.spef
  }

  set latencies [clock_arrival::latencies]
} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Registers by group
# ----------------------------------------------------------------------------

# Flip-flops and SRAM clock pins both count as registers. Clock gates are
# not sinks and are left out by the latency procedure.
foreach clock {clk pclk} {
  if {![dict exists $latencies $clock]} {
    fail "no registers on $clock"
  }
}

# group -> list of latencies in ns, and the SRAM pins among them
set times     {}
set srams     {}
set tile_pins {}
proc add {group pin value} {
  global times srams
  dict lappend times $group $value
  if {![dict exists $srams $group]} {
    dict set srams $group 0
  }
  if {[get_property [$pin instance] is_memory]} {
    dict incr srams $group
  }
}

proc latency_ns {pin corners} {
  if {[dict size $corners] != 1} {
    fail "[get_full_name $pin] has latencies at [dict size $corners] corners, expected one"
  }
  return [expr {[lindex [dict values $corners] 0] * 1e9}]
}

dict for {pin corners} [dict get $latencies clk] {
  set value [latency_ns $pin $corners]
  add die $pin $value
  if {[regexp {^u_tile([0-3])/} [get_full_name $pin] -> tile]} {
    add u_tile$tile $pin $value
    dict lappend tile_pins $tile $pin
  } else {
    add top $pin $value

    # The strobe register and the last tx_fire stage sit in the south margin
    # row, the rest of the top's registers in the north strip.
    if {[regexp {^(strobe_q|fire_south_q)\$} [get_full_name $pin]]} {
      add south $pin $value
    } else {
      add strip $pin $value
    }
  }
}
dict for {pin corners} [dict get $latencies pclk] {
  add pclk $pin [latency_ns $pin $corners]
}

foreach group {die u_tile0 u_tile1 u_tile2 u_tile3 top strip south pclk} {
  if {![dict exists $times $group]} {
    fail "no registers in group $group"
  }
}

# Register clock pins that no clock reaches in this mode
set clocked {}
dict for {clock pins} $latencies {
  foreach pin [dict keys $pins] {
    dict set clocked $pin 1
  }
}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  if {![dict exists $clocked $pin]} {
    incr unclocked
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ----------------------------------------------------------------------------
# Clock entry of each tile
# ----------------------------------------------------------------------------

# The clock enters a tile at the first leaf pin inside it on each register's
# clock path. Every entry pin must lie on the net of the tile's clk port. The
# earliest of them stands for the clk pin, which a flat session cannot time.
set entries {}
foreach tile {0 1 2 3} {
  set port_pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_tile$tile/clk]] {
    lappend port_pins [get_full_name $pin]
  }
  if {![llength $port_pins]} {
    fail "no leaf pin on the clk net of u_tile$tile"
  }
  set found {}
  foreach pin [dict get $tile_pins $tile] {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
      fail "no clock path to [get_full_name $pin]"
    }
    set pins [$path pins]
    if {[lindex $pins 0] eq $pin} {
      set pins [lreverse $pins]
    }
    set entry ""
    foreach step $pins {
      if {[string match "u_tile$tile/*" [get_full_name $step]]} {
        set entry $step
        break
      }
    }
    if {$entry eq "" || [get_full_name $entry] ni $port_pins} {
      fail "the clock of [get_full_name $pin] does not enter through u_tile$tile/clk"
    }
    dict incr found [get_full_name $entry]
  }
  foreach name [dict keys $found] {
    set arrivals [clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      fail "no clk arrival at $name"
    }
    dict set entries $tile $name [list [dict get $found $name] [latency_ns [get_pins $name] [dict get $arrivals clk]]]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Clock tree at the $role corner ($cell_corner), func mode, flat"
lappend lines ""
lappend lines [format "%-9s %9s %6s %9s %9s %9s %9s" group registers SRAMs "mean ns" "min ns" "max ns" "spread ns"]
foreach group {die u_tile0 u_tile1 u_tile2 u_tile3 top strip south pclk} {
  set values [dict get $times $group]
  lappend lines [format "%-9s %9d %6d %9.3f %9.3f %9.3f %9.3f" $group [llength $values] [dict get $srams $group] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [spread $values]]
}
lappend lines [format "%-9s %9d" unclocked $unclocked]
lappend lines ""

lappend lines [format "%-8s %-40s %9s %12s" tile "clock entry pin" registers "arrival ns"]
set figures [list "die insertion" [mean [dict get $times die]] die_insertion]
foreach tile {0 1 2 3} {
  set earliest 1e9
  dict for {name entry} [dict get $entries $tile] {
    lassign $entry count arrival
    lappend lines [format "%-8s %-40s %9d %12.3f" u_tile$tile $name $count $arrival]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set values [dict get $times u_tile$tile]
  lappend figures "u_tile$tile insertion" [expr {[mean $values] - $earliest}] tile_insertion
  lappend figures "u_tile$tile spread" [spread $values] tile_spread
}
lappend lines ""

set tile_means [lmap tile {0 1 2 3} {mean [dict get $times u_tile$tile]}]
lappend figures "spread of tile means" [spread $tile_means] tile_means
lappend figures "top own clk spread" [spread [dict get $times top]] top_spread
lappend figures "north strip spread" [spread [dict get $times strip]] strip_spread
lappend figures "south pair to tiles" [expr {abs([mean [dict get $times south]] - [mean $tile_means])}] south_offset
lappend figures "pclk spread" [spread [dict get $times pclk]] pclk_spread

set failures {}
lappend lines [format "%-22s %9s %9s  %s" figure "value ns" "limit ns" result]
foreach {name value key} $figures {
  set limit [expr {$key eq "-" ? "-" : [dict get $limits $key]}]
  if {$limit eq "-"} {
    lappend lines [format "%-22s %9.3f %9s  %s" $name $value - -]
    continue
  }
  if {$value > $limit} {
    set result over
    lappend failures [format "%s %.3f ns above %.2f ns" $name $value $limit]
  } else {
    set result ok
  }
  lappend lines [format "%-22s %9.3f %9.2f  %s" $name $value $limit $result]
}

file mkdir build/checks
set report [open build/checks/clock_tree_$role.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[llength $failures]} {
  fail "$role: [join $failures {; }]"
}
puts "CHECK PASS clock_tree"
