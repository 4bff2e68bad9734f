# ============================================================================
# scan.tcl
# Scan flip-flop replacement of vryheid_mbf
# ============================================================================

set stage_input build/vryheid_mbf/pins.odb
source [file dirname [info script]]/load.tcl

# Replacement grows the flops, so it comes before the grid and placement.
# The chains are stitched after global placement.
scan_replace

set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scan_flops
    }
  }
}
puts "scan: $scan_flops of $flops flip-flops are scan flip-flops"
if {$scan_flops != $flops} {
  error "scan: [expr {$flops - $scan_flops}] flip-flops have no scan equivalent"
}

write_db $build/scan.odb
