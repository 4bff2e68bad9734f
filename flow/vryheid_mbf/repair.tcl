# ============================================================================
# repair.tcl
# Repair on extracted wires and incremental route of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/closing.tcl
set_propagated_clock [all_clocks]

set reports $build/reports

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Both estimates read the long trunks of the register tree up to 60% slower
# than extraction, so the tiles' registers come out later than the top's
# once routed, and the long data wires carry more load than estimated.
# Hold, slew and load are therefore checked again on the extracted wires.
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
report_stage $reports/repair_before.rpt

# Hold under the shift constraints, judged in a session of its own, with the
# margin that the functional hold repair below keeps
set margin 0.05
set ::env(SHIFT_HOLD_MARGIN) $margin
file delete -force $build/shift_hold.txt
exec openroad -exit -no_init -no_splash -threads [ord::thread_count] \
  -log $build/shift_hold.log [file dirname [info script]]/shift_hold.tcl >@ stdout 2>@ stderr
if {![file exists $build/shift_hold.txt]} {
  error "repair: the shift hold session wrote no $build/shift_hold.txt"
}

set snapshot [routed_snapshot]

remove_fillers
global_route -start_incremental

# ============================================================================
# Slew and load
# ============================================================================

# Sign-off scales the extracted capacitance by 1.12 at the slow corner, so
# slew and load are repaired with 15% to spare.
# The tile budgets assume inputs driven like sg13g2_buf_4. In run R13 a
# station register drove 0.18 pF into a tile pin at 1.14 ns of slew, and a
# reset fan-out buffer as much at 1.12 ns, which cost up to 0.4 ns of the
# tiles' command and reset budgets. Routed nets are buffered to 0.6 ns.
# Placement keeps the kit's limits, because repair to 0.6 ns there filled
# the margin rows and pushed port buffers from their pins.
set_max_transition 0.6 [current_design]
repair_design -slew_margin 15 -cap_margin 15

# ============================================================================
# Hold
# ============================================================================

# repair_timing replaces the extracted wires by its own estimate after its
# first change, so the delay cells go in by hand, one in front of each
# endpoint that lacks 0.05 ns of hold at either corner. A tile input takes
# its antenna cell along to the new net.
set short  {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set short [get_full_name $pin] $pin
  }
}

# The endpoints that lack the margin under the shift constraints come from a
# session of their own (shift_hold.tcl), since one session holds one mode.
set shift_added 0
foreach line [split [read [set file [open $build/shift_hold.txt]]] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    error "repair: unreadable line in $build/shift_hold.txt: $line"
  }
  set name [lindex $line 0]
  set pin  [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "repair: shift hold endpoint $name not found"
  }
  puts "repair: shift hold [lindex $line 1] ns at $name"
  if {![dict exists $short $name]} {
    dict set short $name $pin
    incr shift_added
  }
}
close $file
puts "repair: $shift_added endpoints short of hold in shift only"

set added 0
dict for {name pin} $short {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0] slack]
  if {[llength [get_ports -quiet $name]] || $setup < 1.0} {
    puts "repair: hold left at $name, setup slack $setup ns"
    continue
  }
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [hold_cell_loads $pin] \
    -buffer_name hold_delay_$added -net_name hold_delay_net_$added
  incr added
}
puts "repair: $added delay cells for hold"

join_fences
detailed_placement
check_placement -verbose

# ============================================================================
# Incremental route
# ============================================================================

# Each net whose pins changed or moved loses its wires and is routed again.
set rerouted [unroute_changed $snapshot]
puts "repair: $rerouted nets rerouted"

global_route -end_incremental

filler_placement $fill_cells
global_connect

route_with_diodes $reports/repair_drc.rpt

check_placement -verbose
if {![design_is_routed]} {
  error "repair: unrouted nets remain"
}
if {[check_antennas -report_file $reports/repair_antennas.rpt]} {
  error "repair: antenna violations remain, see $reports/repair_antennas.rpt"
}

write_db $build/repair.odb
