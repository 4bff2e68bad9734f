# ============================================================================
# scan.tcl
# Scan flip-flops in place of plain ones
# ============================================================================

source flow/common/kit.tcl

open_stage build/mbf_tile/pins.odb RM_IHPSG13_1P_1024x64_c2_bm_bist constraints/mbf_tile/func.sdc

# This must run before the power grid exists, because scan_replace crashes on
# this kit once the grid is built. The two chains (scan_in[1:0] to
# scan_out[1:0]) are stitched after placement.
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} { incr plain }
    if {[string match sg13g2_sdf* $master]} { incr scan }
}
puts "Scan flops      $scan, plain flops left $plain"
if {$plain} {
    error "$plain flops have no scan twin"
}

write_db build/mbf_tile/scan.odb
