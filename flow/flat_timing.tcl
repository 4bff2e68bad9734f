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

# Budgets as the tile's constraints state them
set budget {}
set sdc [open constraints/mbf_tile/func.sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set (\w+)_budget\s+([0-9.]+)} $line -> name value]} {
    dict set budget $name $value
  }
}
close $sdc

# group  direction  budget  pin patterns
set groups {
  adc     in   adc     {adc_data*}
  tx      out  tx      {tx_code*}
  pt_in   in   pt_in   {pt_in_*}
  pt_out  out  pt_out  {pt_out_*}
  north   in   north   {seq_* dly_*}
  reset   in   reset   {rst_n}
  sum     out  sum     {sum_*}
}

set period [expr {[[sta::find_clock clk] period] * 1e9}]
set latencies [clock_arrival::latencies]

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

set misses 0
if {$mode eq "func" && $role eq "slow"} {
  foreach {group direction name patterns} $groups {
    foreach tile {0 1 2 3} {
      set mean  [tile_mean_latency $latencies $tile]
      set worst -1e9
      set slack 1e9
      foreach pattern $patterns {
        foreach pin [get_pins -quiet u_tile$tile/$pattern] {
          set vertex [lindex [$pin vertices] 0]
          set path   [sta::vertex_worst_slack_path $vertex max]
          if {$path eq "NULL" || [$path is_null]} continue
          set arrival [expr {[$path arrival] * 1e9}]
          set margin  [expr {[$path slack] * 1e9}]
          if {$direction eq "in"} {
            set outside [expr {$arrival - $mean}]
          } else {
            set outside [expr {$period + $mean - $arrival - $margin}]
          }
          set worst [expr {max($worst, $outside)}]
          set slack [expr {min($slack, $margin)}]
        }
      }
      if {$worst < -1e8} {
        puts $out [format "MISS  %-7s tile %d  no timed pin" $group $tile]
        incr misses
        continue
      }
      set limit [dict get $budget $name]
      set flag  [expr {$worst <= $limit ? "ok" : "over"}]
      puts $out [format "%-5s %-7s tile %d  %-3s outside %6.3f ns  budget %5.2f ns  slack %7.3f ns" \
        $flag $group $tile $direction $worst $limit $slack]
    }
  }
}

close $out
puts [exec cat $report]
if {$misses > 0} {
  exit 1
}
