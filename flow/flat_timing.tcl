# ============================================================================
# flat_timing.tcl
# Flat timing of both levels and tile port contexts
# ============================================================================

# Run as: FLAT_MODE=func FLAT_CORNER=slow sta -no_init -exit flow/flat_timing.tcl
# It reads the netlists and parasitics that the sign-off runs of both levels
# wrote, so both runs must have finished on the current layouts.

set mode     $::env(FLAT_MODE)
set role     $::env(FLAT_CORNER)
set tile_out [expr {[info exists ::env(TILE_OUT)] ? $::env(TILE_OUT) : "build/signoff/mbf_tile"}]
set top_out  [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/vryheid_mbf"}]
set report   build/flat/${mode}_${role}.txt

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

switch $role {
  slow    { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
  fast    { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
  default { error "flat timing: unknown corner $role" }
}

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_corner}.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_${sram_corner}.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach file [list $tile_out/layout/final.v $top_out/layout/final.v \
                   $tile_out/parasitics/$cell_corner.spef $top_out/parasitics/$cell_corner.spef] {
  if {![file exists $file]} {
    error "flat timing: missing $file"
  }
}

read_verilog $tile_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design vryheid_mbf

set ::clock_tree_built 1
read_sdc constraints/vryheid_mbf/$mode.sdc

read_spef $top_out/parasitics/$cell_corner.spef
foreach tile {0 1 2 3} {
  read_spef -path u_tile$tile $tile_out/parasitics/$cell_corner.spef
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

file mkdir build/flat
set out [open $report w]

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts $out [format "flat %-5s %-4s setup %8.3f ns  hold %8.3f ns" $mode $role [expr {$setup * 1e9}] [expr {$hold * 1e9}]]

# ----------------------------------------------------------------------------
# Tile port groups in each context
# ----------------------------------------------------------------------------

# Budgets as the tile's constraints state them. FLAT_TILE_SDC names another
# file, which is how the check is shown to fail on a budget it cannot meet.
set tile_sdc [expr {[info exists ::env(FLAT_TILE_SDC)] ? $::env(FLAT_TILE_SDC) : "constraints/mbf_tile/$mode.sdc"}]
set budget {}
set uncertainty ""
set sdc [open $tile_sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set (\w+)_budget\s+([0-9.]+)} $line -> name value]} {
    dict set budget $name $value
  }
  if {[regexp {^set_clock_uncertainty -setup ([0-9.]+)} $line -> value]} {
    set uncertainty $value
  }
}
close $sdc
if {$uncertainty eq ""} {
  error "flat timing: no setup uncertainty in $tile_sdc"
}

source flow/tile_groups.tcl
set groups [tile_port_groups $mode]

set period [expr {[[sta::find_clock clk] period] * 1e9}]
set latencies [clock_arrival::latencies]

# Mean clock arrival at one tile's registers, the point its budgets count from
proc tile_mean_latency {latencies tile} {
  set values {}
  dict for {pin corners} [dict get $latencies clk] {
    if {[string match "u_tile$tile/*" [get_full_name $pin]]} {
      dict for {corner seconds} $corners {
        lappend values $seconds
      }
    }
  }
  if {[llength $values] == 0} {
    error "flat timing: no registers of u_tile$tile on clk"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]
}

# The leaf pin just inside the tile on a path: the first for an input, the
# last before the path leaves the tile for an output.
proc inside_pin {end tile direction} {
  set found ""
  set pins [[$end path] pins]
  # The path lists its pins from the endpoint back; walk them from the start.
  if {[lindex $pins 0] eq [$end pin]} {
    set pins [lreverse $pins]
  }
  if {[lindex $pins end] ne [$end pin]} {
    error "flat timing: the path through u_tile$tile does not end at its endpoint"
  }
  foreach pin $pins {
    set inside [string match "u_tile$tile/*" [get_full_name $pin]]
    if {$direction eq "in" && $inside} {
      return $pin
    }
    if {$direction eq "out"} {
      if {$inside} {
        set found $pin
      } elseif {$found ne ""} {
        return $found
      }
    }
  }
  return $found
}

set misses 0
set paths_report build/flat/${mode}_${role}_paths.txt
file delete $paths_report
puts $out ""
puts $out "Tile port groups. outside: for an input, its latest arrival at the first cell"
puts $out "inside the tile; for an output, the time the path may take after the last cell"
puts $out "inside the tile; both counted from the mean clock arrival at that tile's"
puts $out "registers, as the tile's budgets are."
puts $out ""
puts $out [format "%-5s %-8s %-6s %-3s %10s %8s %10s %10s" flag group tile dir outside budget setup hold]
foreach {group direction name patterns} $groups {
  set group_worst_slack 1e9
  set group_worst_pin ""
  foreach tile {0 1 2 3} {
    set mean  [tile_mean_latency $latencies $tile]
    set worst -1e9
    set setup_slack 1e9
    set hold_slack  1e9
    set worst_pin ""
    foreach pattern $patterns {
      foreach pin [get_pins -quiet u_tile$tile/$pattern] {
        set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} continue
        set end  [lindex $ends 0]
        set leaf [inside_pin $end $tile $direction]
        if {$leaf eq ""} {
          error "flat timing: no leaf pin inside u_tile$tile on the path through [get_full_name $pin]"
        }
        set vertex [lindex [$leaf vertices] 0]
        if {$direction eq "in"} {
          set arrival [[sta::vertex_worst_arrival_path $vertex max] arrival]
          set outside [expr {$arrival * 1e9 - $mean}]
        } else {
          # The time required at the leaf is its arrival plus the slack of
          # the path that ends beyond it.
          set arrival  [[sta::vertex_worst_arrival_path $vertex max] arrival]
          set required [expr {($arrival + [$end slack]) * 1e9}]
          set outside   [expr {$period + $mean - $uncertainty - $required}]
        }
        if {$outside > $worst} {
          set worst $outside
          set worst_pin $pin
        }
        set slack [expr {[$end slack] * 1e9}]
        set setup_slack [expr {min($setup_slack, $slack)}]
        if {$slack < $group_worst_slack} {
          set group_worst_slack $slack
          set group_worst_pin $pin
        }
        set holds [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $holds] > 0} {
          set hold_slack [expr {min($hold_slack, [[lindex $holds 0] slack] * 1e9)}]
        }
      }
    }
    # Scan shift blocks the functional data paths, so there a group may have
    # no timed pin at all. In func every group must have one.
    if {$worst < -1e8} {
      if {$mode eq "func"} {
        puts $out [format "%-5s %-8s tile %d %-3s no timed pin" MISS $group $tile $direction]
        incr misses
      } else {
        puts $out [format "%-5s %-8s tile %d %-3s no timed pin in this mode" none $group $tile $direction]
      }
      continue
    }
    set limit [dict get $budget $name]
    if {$worst > $limit || $setup_slack < 0 || $hold_slack < 0} {
      set flag over
      incr misses
    } else {
      set flag ok
    }
    puts $out [format "%-5s %-8s tile %d %-3s %7.3f ns %5.2f ns %7.3f ns %7.3f ns  %s" \
      $flag $group $tile $direction $worst $limit $setup_slack $hold_slack [get_full_name $worst_pin]]
  }
  # The worst setup path through the group, in full
  if {$group_worst_pin eq ""} continue
  set stream [open $paths_report a]
  puts $stream "==== $group: worst setup path through [get_full_name $group_worst_pin]"
  close $stream
  report_checks -through $group_worst_pin -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $paths_report
}

if {$setup < 0 || $hold < 0} {
  puts $out "MISS  whole design: negative slack"
  incr misses
}

close $out

# ----------------------------------------------------------------------------
# The same groups against the models' die port reference
# ----------------------------------------------------------------------------

# Through the tile's models the die ports count from a register that the top
# can see, near the mean of the top's own registers; here they count from
# one near the mean of all registers. For the comparison with the models the
# constraints are read again with the models' reference pins.
set model_report build/flat/model_${mode}_${role}.txt
if {![file exists $model_report]} {
  error "flat timing: missing $model_report, the models' table"
}
set sdc_text [read [set file [open constraints/vryheid_mbf/$mode.sdc]]]
close $file
set references 0
foreach line [split [read [set file [open $model_report]]] \n] {
  if {[regexp {^reference (\w+) (\S+)$} $line -> clock pin]} {
    set sdc_text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $sdc_text]
    incr references
  }
}
close $file
if {$references == 0 || [string first at_mean_arrival [string map {"source /opt/signoff/sdc.tcl" ""} $sdc_text]] >= 0} {
  error "flat timing: the models' reference pins do not replace every mean arrival"
}
set file [open build/flat/${mode}_${role}_reference.sdc w]
puts $file $sdc_text
close $file
read_sdc build/flat/${mode}_${role}_reference.sdc

set out [open build/flat/flatref_${mode}_${role}.txt w]
puts $out "flat $mode $role, die ports against the models' reference pins"
puts $out ""
write_group_slacks $mode $out
close $out

puts [exec cat $report]
if {$misses > 0} {
  puts "flat timing: $misses misses"
  exit 1
}
