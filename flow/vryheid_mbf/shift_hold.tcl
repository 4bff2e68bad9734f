# ============================================================================
# shift_hold.tcl
# Hold endpoints of the routed vryheid_mbf under the shift constraints
# ============================================================================
#
# The flow repairs hold under the functional constraints, where the trigger
# and the core reset are asynchronous and have no hold check. In shift the
# tester drives them in step with the shift clock, and sign-off checks their
# hold (run R15: the trigger missed by 0.014 ns at the fast corner). This
# session reads the routed database under the shift constraints and writes
# each endpoint that lacks the repair's margin at either corner, with its
# slack, to shift_hold.txt. The repair stage puts a delay cell in front of
# each one, as it does for the functional misses.

# The repair stage reads the routed database and its extraction; the hold
# ECO (eco.tcl) names its own through SHIFT_HOLD_DB, SHIFT_HOLD_SPEF and
# SHIFT_HOLD_OUT.
set stage_input build/vryheid_mbf/route.odb
if {[info exists ::env(SHIFT_HOLD_DB)]} {
  set stage_input $::env(SHIFT_HOLD_DB)
}
set ::clock_tree_built 1
set top_sdc constraints/vryheid_mbf/shift.sdc
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]

set spef $build/route.spef
if {[info exists ::env(SHIFT_HOLD_SPEF)]} {
  set spef $::env(SHIFT_HOLD_SPEF)
}
set out $build/shift_hold.txt
if {[info exists ::env(SHIFT_HOLD_OUT)]} {
  set out $::env(SHIFT_HOLD_OUT)
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set margin $::env(SHIFT_HOLD_MARGIN)
set worst  {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin \
      -group_path_count 10000 -endpoint_path_count 1] {
    set name  [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
}

set file [open $out w]
puts $file "# endpoint, worst hold slack in shift (ns), margin $margin ns"
dict for {name slack} $worst {
  puts $file [format "%s %.4f" $name $slack]
}
close $file
puts "shift_hold: [dict size $worst] endpoints below $margin ns in shift"
