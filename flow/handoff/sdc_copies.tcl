# ============================================================================
# sdc_copies.tcl
# Generates the hand-off SDC copies with fixed reference pins
# ============================================================================

# Run as: HANDOFF_DIR=build/handoff HANDOFF_SDC=constraints HANDOFF_LEVEL=mbf_tile \
#   HANDOFF_MODE=func HANDOFF_CORNER=slow openroad -exit -no_init -no_splash sdc_copies.tcl

source flow/common/kit.tcl

set handoff $::env(HANDOFF_DIR)
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)

set extracted [lindex [dict get $kit_corner_files $corner] 0]
set source    $::env(HANDOFF_SDC)/$level/$mode.sdc
set netlist   $handoff/$level/$level.v
set spef      $handoff/$level/${level}_$extracted.spef
set copy      $handoff/$level/${level}_${mode}_$corner.sdc
set probe     $handoff/checks/probe_${level}_${mode}_$corner.sdc

set inputs [list $source $netlist $spef]
if {$level eq "vryheid_mbf"} {
    lappend inputs $handoff/mbf_tile/mbf_tile.lef $handoff/mbf_tile/mbf_tile_$corner.lib
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "handoff: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Design as sign-off times it
# ----------------------------------------------------------------------------

# The session runs in OpenROAD with the abstracts read, because the mean
# arrival leaves the macros' clock pins out only when a database holds their
# masters. In OpenSTA alone the SRAMs and tiles would count as registers.
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_kit_lefs $srams
read_kit_libs $srams [list $corner]
if {$level eq "vryheid_mbf"} {
    read_lef $handoff/mbf_tile/mbf_tile.lef
    read_liberty -corner $corner $handoff/mbf_tile/mbf_tile_$corner.lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# ----------------------------------------------------------------------------
# Mean arrivals of the project's constraints
# ----------------------------------------------------------------------------

set stream [open $source]
set text [read $stream]
close $stream

# Each call is numbered in a probe copy, which is read as the project's file
# would be, so that every call sees the constraints above it.
set pieces {}
set calls {}
set rest $text
while {[regexp -indices {\[at_mean_arrival\s+(\w+)\s*\]} $rest call name]} {
    lappend pieces [string range $rest 0 [lindex $call 0]-1]
    lappend calls [list [string range $rest {*}$call] [string range $rest {*}$name]]
    set rest [string range $rest [lindex $call 1]+1 end]
}
lappend pieces $rest

proc assemble {pieces words} {
    set text [lindex $pieces 0]
    foreach piece [lrange $pieces 1 end] word $words {
        append text $word $piece
    }
    return $text
}

proc code_lines {text} {
    lmap line [split $text \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set line
    }
}

set probe_words {}
foreach call $calls {
    lappend probe_words "\[::record_arrival [llength $probe_words] [lindex $call 1]\]"
}
set probe_text [assemble $pieces $probe_words]
foreach line [code_lines $probe_text] {
    if {[string first at_mean_arrival $line] >= 0} {
        error "handoff: unread at_mean_arrival call in [file tail $source]: $line"
    }
}

set arrivals {}
proc record_arrival {index clock} {
    set words [at_mean_arrival $clock]
    dict set ::arrivals $index $words
    return $words
}

file mkdir [file dirname $probe]
set stream [open $probe w]
puts -nonewline $stream $probe_text
close $stream

set ::clock_tree_built 1
read_sdc $probe

# ----------------------------------------------------------------------------
# Reference pins by name
# ----------------------------------------------------------------------------

# Every pin is named as the copy will name it and found again by that name,
# so a name that OpenSTA reads as another object stops the copy here.
set copy_words {}
foreach call $calls {
    lassign $call call_text clock
    set index [llength $copy_words]
    if {![dict exists $arrivals $index]} {
        error "handoff: $call_text in [file tail $source] was never evaluated"
    }
    set words [dict get $arrivals $index]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "handoff: $call_text returned '$words', without a reference pin"
    }
    set pin [lindex $words 3]
    set name [get_full_name $pin]
    set finder "get_pins {$name}"
    if {[regexp {[{}]} $name] || [catch {eval $finder} found] || $found ne $pin} {
        error "handoff: the reference pin of $call_text cannot be named ($name)"
    }
    lappend copy_words "\[list [lrange $words 0 2] \[$finder\]\]"
    puts "\[INFO\] $level $mode $corner: $call_text is $finder"
}

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------

set lines {}
foreach line [split [assemble $pieces $copy_words] \n] {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }
    lappend lines $line
}
set body [join $lines \n]

foreach line [code_lines $body] {
    if {[regexp {at_mean_arrival|^\s*source\s} $line]} {
        error "handoff: [file tail $copy] still depends on the sign-off file: $line"
    }
}

set stream [open $copy w]
puts $stream "# Generated by flow/handoff/sdc_copies.tcl from $source"
puts $stream "# for [file tail $netlist] with [file tail $spef] at the $corner corner."
puts $stream "# Each mean clock arrival is the clock pin of the register nearest it there."
puts $stream ""
puts -nonewline $stream $body
close $stream
puts "\[INFO\] $level $mode $corner: [llength $calls] mean arrivals replaced in [file tail $copy]"
