# ============================================================================
# kit.tcl
# Kit views, corners and parasitics for flow stages
# ============================================================================

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Liberty file endings of each corner, standard cells first and SRAMs second
set kit_corner_files {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
}

proc read_kit_lefs {srams} {
    read_lef $::kit_platform/lef/sg13g2_tech.lef
    read_lef $::kit_platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $::kit_sram/lef/$sram.lef
    }
}

# Corners are defined here, so a caller adds its own views after this call.
proc read_kit_libs {srams {corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $::kit_corner_files $corner] cell_end sram_end
        read_liberty -corner $corner $::kit_platform/lib/sg13g2_stdcell_$cell_end.lib
        foreach sram $srams {
            read_liberty -corner $corner $::kit_sram/lib/${sram}_$sram_end.lib
        }
    }
}

# Wire parasitics for placement estimates, and the cells the platform bars
proc apply_kit_settings {} {
    source $::kit_platform/setRC.tcl
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

proc open_stage {db srams sdc {corners {slow fast}}} {
    read_db $db
    read_kit_libs $srams $corners
    read_sdc $sdc
    apply_kit_settings
}

# Mirroring decided in a session of its own
#
# optimize_mirroring visits nets in an order that follows their addresses in
# memory, which the multithreaded steps before it leave different from run to
# run, so equal inputs gave different orientations (8,068 and 8,067 cells
# mirrored in two runs of one tile stage). A fresh session that reads only the
# database decides the same way every time. Its choices are applied here.
proc optimize_mirroring_apart {base} {
    set block [ord::get_db_block]
    write_db $base.odb
    exec env MIRROR_DB=$base.odb MIRROR_LIST=$base.txt \
        openroad -exit -no_init -no_splash -threads 1 -log $base.log flow/common/mirror.tcl >@ stdout
    set stream [open $base.txt]
    set count 0
    while {[gets $stream line] >= 0} {
        lassign $line name orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "mirroring: no instance $name"
        }
        $inst setLocationOrient $orient
        incr count
    }
    close $stream
    file delete $base.odb
    puts "Mirroring       $count cells turned, as decided in [file tail $base.log]"
}
