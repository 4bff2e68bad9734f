# ============================================================================
# model_timing.tcl
# Top timing through the tile's Liberty models
# ============================================================================

# Run as: FLAT_MODE=func FLAT_CORNER=slow sta -no_init -exit flow/model_timing.tcl
# The top's sign-off netlist and parasitics, with each tile as its model at
# one corner, give the slack of every tile port group as the top sees it.

set mode     $::env(FLAT_MODE)
set role     $::env(FLAT_CORNER)
set top_out  [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/vryheid_mbf"}]
set views    [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/mbf_tile/views"}]
set report   build/flat/model_${mode}_${role}.txt

source flow/tile_groups.tcl

switch $role {
  slow    { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
  fast    { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
  default { error "model timing: unknown corner $role" }
}

set model    $views/mbf_tile_$role.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach file [list $model $top_out/layout/final.v $top_out/parasitics/$cell_corner.spef] {
  if {![file exists $file]} {
    error "model timing: missing $file"
  }
}

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_${sram_corner}.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x32_c2_bm_bist_${sram_corner}.lib
read_liberty $model

read_verilog $top_out/layout/final.v
link_design vryheid_mbf

set ::clock_tree_built 1
read_sdc constraints/vryheid_mbf/$mode.sdc
read_spef $top_out/parasitics/$cell_corner.spef

# ----------------------------------------------------------------------------
# Slack of each group
# ----------------------------------------------------------------------------

file mkdir build/flat
set out [open $report w]
puts $out [format "model %-5s %-4s setup %8.3f ns  hold %8.3f ns" $mode $role \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Die ports count from a register near the mean clock arrival of those that
# a view can see. Flat timing takes the same pins again for its comparison.
write_reference_pins $out
puts $out ""
write_group_slacks $mode $out
close $out
puts [exec cat $report]
