# ============================================================================
# mirror.tcl
# Cell mirroring for optimize_mirroring_apart
# ============================================================================

read_db $::env(MIRROR_DB)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getOrient]
}

optimize_mirroring

set stream [open $::env(MIRROR_LIST) w]
foreach inst [$block getInsts] {
    if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
        puts $stream [list [$inst getName] [$inst getOrient]]
    }
}
close $stream
