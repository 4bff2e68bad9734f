# ============================================================================
# finish.tcl
# Final database, netlist and extracted timing of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/closing.tcl
set_propagated_clock [all_clocks]

set reports $build/reports

global_connect

# ============================================================================
# Final views
# ============================================================================

# These are written ahead of extraction, which drops the router's patches
# from the database.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ============================================================================
# Extracted timing
# ============================================================================

extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

report_stage $reports/final.rpt

# Cells other than fill and macros, as the run table counts them
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts_report $reports/final.rpt [format "Cells %d, cell area %.0f um2" $cells $area]
