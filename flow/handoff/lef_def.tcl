# ============================================================================
# lef_def.tcl
# Read-back of the tile abstract in the routed top
# ============================================================================

# Run as: HANDOFF_DIR=build/handoff HANDOFF_DEF=build/vryheid_mbf/final.def \
#   openroad -exit -no_init -no_splash lef_def.tcl

source flow/common/kit.tcl

set handoff $::env(HANDOFF_DIR)
set lef     $handoff/mbf_tile/mbf_tile.lef
set def     $::env(HANDOFF_DEF)
set corners {slow typ fast}

set failures 0
proc fail {message} {
    puts "\[ERROR\] $message"
    incr ::failures
}

set files [list $lef $def]
foreach corner $corners {
    lappend files $handoff/mbf_tile/mbf_tile_$corner.lib
}
foreach file $files {
    if {![file isfile $file]} {
        error "handoff: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_kit_lefs {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_lef $lef

set master [[ord::get_db] findMaster mbf_tile]
if {$master eq "NULL"} {
    error "handoff: $lef holds no macro mbf_tile"
}
if {[$master getType] ne "BLOCK"} {
    fail "mbf_tile is of class [$master getType], expected BLOCK"
}

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
        continue
    }
    lappend signal_pins [$mterm getName]
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
        fail "abstract pin [$mterm getName] has no shape"
    }
}
puts [format "\[INFO\] abstract %.2f x %.2f um, %d signal pins" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $signal_pins]]

# ----------------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------------

read_def $def
set block [ord::get_db_block]

set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mbf_tile"} {
        continue
    }
    incr tiles
    if {[$inst getOrient] ne "R0"} {
        fail "[$inst getName] is placed in [$inst getOrient], expected R0"
    }
    if {![$inst isFixed]} {
        fail "[$inst getName] is [$inst getPlacementStatus], expected fixed"
    }
    set open {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open [[$iterm getMTerm] getName]
        }
    }
    if {[llength $open]} {
        fail "[$inst getName] leaves [llength $open] pins unconnected: [lrange $open 0 7]"
    }
}
if {$tiles != 4} {
    fail "the top places mbf_tile $tiles times, expected 4"
}

# ----------------------------------------------------------------------------
# Timing models against the abstract
# ----------------------------------------------------------------------------

# The models carry the supplies as plain inputs, which are left out here.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $handoff/mbf_tile/mbf_tile_$corner.lib

    set cell [[sta::find_liberty mbf_tile_$corner] find_liberty_cell mbf_tile]
    set model_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd] || [$port name] in $supply_pins} {
            continue
        }
        if {[$port has_members]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend model_pins [[$members next] name]
            }
            $members finish
        } else {
            lappend model_pins [$port name]
        }
    }
    $ports finish

    set missing {}
    foreach pin $signal_pins {
        if {$pin ni $model_pins} {
            lappend missing $pin
        }
    }
    set extra {}
    foreach pin $model_pins {
        if {$pin ni $signal_pins} {
            lappend extra $pin
        }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "mbf_tile_$corner.lib lacks [llength $missing] abstract pins ([lrange $missing 0 4]) and adds [llength $extra] ([lrange $extra 0 4])"
    }
}

puts "\[INFO\] [file tail $def]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] pins"

if {$failures} {
    error "handoff: $failures read-back failures"
}
