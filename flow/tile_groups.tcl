# ============================================================================
# tile_groups.tcl
# Tile port groups for flat and model timing
# ============================================================================

# group  direction  budget  pin patterns
proc tile_port_groups {mode} {
  set groups {
    adc     in   adc     {adc_data*}
    tx      out  tx      {tx_code*}
    pt_in   in   pt_in   {pt_in_*}
    pt_out  out  pt_out  {pt_out_*}
    north   in   north   {seq_* dly_*}
    reset   in   reset   {rst_n}
    sum     out  sum     {sum_*}
  }
  if {$mode ne "func"} {
    lappend groups \
      scan_in  in   scan_in  {scan_in*} \
      scan_en  in   scan_in  {scan_en scan_mode} \
      scan_out out  scan_out {scan_out*}
  }
  return $groups
}

# A path from a register starts at the clock port, which is no data port.
proc at_die_port {end direction} {
  set pins [[$end path] pins]
  set pin  [get_full_name [expr {$direction eq "in" ? [lindex $pins end] : [lindex $pins 0]}]]
  return [expr {[llength [get_ports -quiet $pin]] > 0 && $pin ni {clk pclk}}]
}

# Worst setup and hold slack through each group of each tile, one line each
proc write_group_slacks {mode out} {
  puts $out [format "%-8s %-6s %-3s %10s %10s  %s" group tile dir setup hold "die port"]
  foreach {group direction name patterns} [tile_port_groups $mode] {
    foreach tile {0 1 2 3} {
      set setup 1e9
      set hold  1e9
      set setup_port 0
      set hold_port  0
      foreach pattern $patterns {
        foreach pin [get_pins -quiet u_tile$tile/$pattern] {
          set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] && [[lindex $ends 0] slack] * 1e9 < $setup} {
            set setup [expr {[[lindex $ends 0] slack] * 1e9}]
            set setup_port [at_die_port [lindex $ends 0] $direction]
          }
          set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends] && [[lindex $ends 0] slack] * 1e9 < $hold} {
            set hold [expr {[[lindex $ends 0] slack] * 1e9}]
            set hold_port [at_die_port [lindex $ends 0] $direction]
          }
        }
      }
      if {$setup > 1e8 && $hold > 1e8} {
        puts $out [format "%-8s tile %d %-3s %10s %10s" $group $tile $direction none none]
        continue
      }
      if {$setup > 1e8 || $hold > 1e8} {
        error "$group of u_tile$tile has a setup or a hold path, not both"
      }
      puts $out [format "%-8s tile %d %-3s %7.3f ns %7.3f ns  %s %s" $group $tile $direction $setup $hold \
        [expr {$setup_port ? "setup" : "-"}] [expr {$hold_port ? "hold" : "-"}]]
    }
  }
}

# The die ports' reference pins that this session chose, one line a clock
proc write_reference_pins {out} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    puts $out "reference $clock $label"
  }
}
