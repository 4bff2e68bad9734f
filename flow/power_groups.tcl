# ============================================================================
# power_groups.tcl
# Flat power of both levels by group of cells
# ============================================================================

# Run as: POWER_CORNER=slow sta -no_init -exit flow/power_groups.tcl
# It reads the netlists, parasitics and workload activity that the sign-off
# runs of both levels wrote, so both runs must have finished on the current
# layouts.

set role     $::env(POWER_CORNER)
set tile_out [expr {[info exists ::env(TILE_OUT)] ? $::env(TILE_OUT) : "build/signoff/mbf_tile"}]
set top_out  [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/vryheid_mbf"}]
set out_dir  [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "build/power"}]
set report   $out_dir/groups_$role.txt

# Fewer annotated pins than this and the figures would rest on propagated
# guesses rather than on the workload.
set least_annotated 0.95

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

switch $role {
  slow    { set corner slow_1p08V_125C }
  typ     { set corner typ_1p20V_25C }
  default { error "power groups: unknown corner $role" }
}

set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
  $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$corner.lib \
  $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$corner.lib]

set tile_activity $tile_out/activity/activity.tcl
set top_activity  $top_out/activity/activity.tcl

foreach file [concat $libraries [list \
    $tile_out/layout/final.v $top_out/layout/final.v \
    $tile_out/parasitics/$corner.spef $top_out/parasitics/$corner.spef \
    $tile_activity $top_activity constraints/vryheid_mbf/func.sdc]] {
  if {![file readable $file]} {
    error "power groups: missing $file"
  }
}

foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------------

read_verilog $tile_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design vryheid_mbf

set ::clock_tree_built 1
read_sdc constraints/vryheid_mbf/func.sdc
set_propagated_clock [all_clocks]

read_spef $top_out/parasitics/$corner.spef
foreach tile {0 1 2 3} {
  read_spef -path u_tile$tile $tile_out/parasitics/$corner.spef
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# Each sign-off run writes the toggle rate (per second) and the duty of every
# pin of its own level, measured on the workload test of that level's
# testbench. The files are Tcl, not VCD or SAIF, so they are read here as
# tables. The tile's table is applied to all four tiles.
proc read_activity {path} {
  set table [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      dict set table [subst -nocommands -novariables $name] [list $rate $duty]
    }
  }
  close $stream
  if {[dict size $table] == 0} {
    error "power groups: no pin activity in $path"
  }
  return $table
}

set activity(top)  [read_activity $top_activity]
set activity(tile) [read_activity $tile_activity]

# Names in the tables join levels with a dot and carry no escapes.
proc activity_key {name} {
  return [string map {\\ {} / .} $name]
}

set sram_controls  [dict create]
set pins_total     0
set pins_annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    error "power groups: no Liberty cell for [get_full_name $inst]"
  }
  set name [get_full_name $inst]
  if {[regexp {^u_tile[0-3]/(.*)$} $name -> inside]} {
    set level tile
    set prefix $inside
  } else {
    set level top
    set prefix $name
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins_total
    set key [activity_key "$prefix/[get_property $pin lib_pin_name]"]
    if {[dict exists $activity($level) $key]} {
      lassign [dict get $activity($level) $key] rate duty
      sta::set_power_pin_activity $pin $rate $duty
      incr pins_annotated
      if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
        dict set sram_controls $name [get_property $pin lib_pin_name] [list $rate $duty]
      }
    }
  }
}

foreach port [get_ports *] {
  set key [activity_key [get_full_name $port]]
  if {[get_property $port direction] eq "input" && [dict exists $activity(top) $key]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity(top) $key]
  }
}

set annotated [expr {double($pins_annotated) / $pins_total}]
if {$annotated < $least_annotated} {
  error [format "power groups: workload activity on %.1f%% of %d pins, at least %.0f%% needed" \
    [expr {$annotated * 100}] $pins_total [expr {$least_annotated * 100}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}

# A cell belongs to the clock tree when one of its outputs is on a clock
# network. Flip-flop clock pins stay with the registers.
proc on_clock_network {inst} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

set groups {bank_srams profile_srams registers clock_tree combinational}
set labels {
  bank_srams    "bank SRAMs"
  profile_srams "profile SRAMs"
  registers     "registers"
  clock_tree    "clock tree"
  combinational "combinational logic"
}
set levels {u_tile0 u_tile1 u_tile2 u_tile3 top}
foreach group $groups {
  set count($group) 0
  foreach part {internal switching leakage total} {
    set power($group,$part) 0.0
  }
  foreach level $levels {
    set by_level($group,$level) 0.0
  }
}

set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match RM_IHPSG13_1P_1024x64* $cell]} {
    set group bank_srams
  } elseif {[string match RM_IHPSG13_1P_256x32* $cell]} {
    set group profile_srams
  } elseif {[dict exists $registers $name]} {
    set group registers
  } elseif {[on_clock_network $inst]} {
    set group clock_tree
  } else {
    set group combinational
  }
  set level [expr {[regexp {^(u_tile[0-3])/} $name -> tile] ? $tile : "top"}]

  lassign [sta::instance_power $inst $scene] internal switching leakage total
  incr count($group)
  foreach part {internal switching leakage total} {
    set power($group,$part) [expr {$power($group,$part) + [set $part]}]
  }
  set by_level($group,$level) [expr {$by_level($group,$level) + $total}]
}

# ----------------------------------------------------------------------------
# SRAM power weighted by access
# ----------------------------------------------------------------------------

# The SRAM views give the clock energy per state of A_MEN, A_WEN and A_REN,
# and the analysis takes the three pins as independent. The wrappers never
# read and write in one cycle and enable the macro only for an access, so
# the product of the duties undercounts every access. Each macro is
# therefore also computed in its three real states, idle, write and read,
# and weighted by the measured duties.

# A macro whose enable duty differs from its read and write duties summed by
# more than this does not follow the wrappers, and the script stops.
set exclusive_tolerance 0.005

set srams {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[string match RM_IHPSG13_1P_1024x64* $cell]} {
    set group bank_srams
  } elseif {[string match RM_IHPSG13_1P_256x32* $cell]} {
    set group profile_srams
  } else {
    continue
  }
  set name [get_full_name $inst]
  set pins [dict create]
  foreach pin [get_pins -of_objects $inst] {
    set port [get_property $pin lib_pin_name]
    if {$port in {A_MEN A_WEN A_REN}} {
      if {![dict exists $sram_controls $name $port]} {
        error "power groups: no workload activity on $name/$port"
      }
      dict set pins $port [list $pin {*}[dict get $sram_controls $name $port]]
    }
  }
  if {[dict size $pins] != 3} {
    error "power groups: $name lacks A_MEN, A_WEN or A_REN"
  }
  set enable [lindex [dict get $pins A_MEN] 2]
  set write  [lindex [dict get $pins A_WEN] 2]
  set read   [lindex [dict get $pins A_REN] 2]
  if {abs($enable - $write - $read) > $exclusive_tolerance} {
    error [format "power groups: %s enable duty %.4f is not read %.4f plus write %.4f" \
      $name $enable $read $write]
  }
  lappend srams [list $inst $group $pins [expr {1.0 - $write - $read}] $write $read]
}

# Every macro is put in one state at a time, so the activity is propagated
# once per state. The duties at the pins are restored afterwards.
foreach group {bank_srams profile_srams} {
  set weighted($group) 0.0
}
foreach level $levels {
  set weighted_level($level) 0.0
}
foreach {state enable write read} {0 0 0 0  1 1 1 0  2 1 0 1} {
  foreach sram $srams {
    lassign $sram inst group pins
    foreach {port duty} [list A_MEN $enable A_WEN $write A_REN $read] {
      lassign [dict get $pins $port] pin rate
      sta::set_power_pin_activity $pin $rate $duty
    }
  }
  foreach sram $srams {
    lassign $sram inst group pins
    set share [lindex $sram [expr {3 + $state}]]
    set state_power [lindex [sta::instance_power $inst $scene] 3]
    set weighted($group) [expr {$weighted($group) + $share * $state_power}]
    set level [expr {[regexp {^(u_tile[0-3])/} [get_full_name $inst] -> tile] ? $tile : "top"}]
    set weighted_level($level) [expr {$weighted_level($level) + $share * $state_power}]
  }
}
foreach sram $srams {
  foreach {port values} [lindex $sram 2] {
    sta::set_power_pin_activity {*}$values
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mw {watts} {
  return [format "%9.3f" [expr {$watts * 1e3}]]
}

set design_total 0.0
foreach group $groups {
  set design_total [expr {$design_total + $power($group,total)}]
}

file mkdir $out_dir
set out [open $report w]

puts $out "Flat power of vryheid_mbf at $corner, func mode, workload activity"
puts $out "tile  $tile_out"
puts $out "top   $top_out"
puts $out [format "activity on %d of %d pins (%.1f%%)" $pins_annotated $pins_total [expr {$annotated * 100}]]
puts $out ""
puts $out [format "%-20s %6s %9s %9s %9s %9s %6s" group cells "int mW" "sw mW" "leak mW" "total mW" share]
foreach group $groups {
  puts $out [format "%-20s %6d %s %s %s %s %5.1f%%" [dict get $labels $group] $count($group) \
    [mw $power($group,internal)] [mw $power($group,switching)] [mw $power($group,leakage)] \
    [mw $power($group,total)] [expr {100.0 * $power($group,total) / $design_total}]]
}
set sums {}
foreach part {internal switching leakage total} {
  set sum 0.0
  foreach group $groups {
    set sum [expr {$sum + $power($group,$part)}]
  }
  lappend sums [mw $sum]
}
set cells 0
foreach group $groups {
  incr cells $count($group)
}
puts $out [format "%-20s %6d %s %s %s %s %5.1f%%" total $cells {*}$sums 100.0]

puts $out ""
puts $out "SRAMs weighted by their idle, write and read states"
puts $out [format "%-20s %9s %9s" group "as above" weighted]
set weighted_total $design_total
foreach group {bank_srams profile_srams} {
  puts $out [format "%-20s %s %s" [dict get $labels $group] [mw $power($group,total)] [mw $weighted($group)]]
  set weighted_total [expr {$weighted_total - $power($group,total) + $weighted($group)}]
}
puts $out [format "%-20s %s %s" total [mw $design_total] [mw $weighted_total]]

puts $out ""
puts $out [format "%-20s %9s %9s %9s %9s %9s" "total mW by level" {*}$levels]
foreach group $groups {
  set row {}
  foreach level $levels {
    lappend row [mw $by_level($group,$level)]
  }
  puts $out [format "%-20s %s %s %s %s %s" [dict get $labels $group] {*}$row]
}
set row {}
foreach level $levels {
  set sum 0.0
  foreach group $groups {
    set sum [expr {$sum + $by_level($group,$level)}]
  }
  lappend row [mw $sum]
}
puts $out [format "%-20s %s %s %s %s %s" total {*}$row]
set row {}
foreach level $levels {
  set sum $weighted_level($level)
  foreach group {registers clock_tree combinational} {
    set sum [expr {$sum + $by_level($group,$level)}]
  }
  lappend row [mw $sum]
}
puts $out [format "%-20s %s %s %s %s %s" "total, SRAMs weighted" {*}$row]

# The top's sign-off figure counts each tile at its own run's figure, and both
# runs compute power at the typical corner only.
proc signoff_power {folder} {
  set path $folder/report.json
  if {![file readable $path]} {
    return "no report"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {"power_mw": ([-0-9.eE+]+)} $text -> value]} {
    return "no power_mw figure"
  }
  return [format "%.3f mW" $value]
}
puts $out ""
puts $out "sign-off power_mw, typical corner"
puts $out "  mbf_tile      [signoff_power $tile_out]"
puts $out "  vryheid_mbf   [signoff_power $top_out]"

close $out
puts [exec cat $report]
