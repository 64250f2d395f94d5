#!/usr/bin/env tclsh
# SRAM Liberty without power

# Remove every group that opens with the given header, braces balanced
proc drop_groups {text header} {
    set kept ""
    set start 0
    set dropped 0
    while {[regexp -indices -start $start -- $header $text match]} {
        lassign $match first last
        set open [string first "\{" $text $last]
        if {$open < 0} {
            error "unbalanced group after offset $first"
        }
        set depth 0
        set end -1
        for {set index $open} {$index < [string length $text]} {incr index} {
            switch -- [string index $text $index] {
                "\{" { incr depth }
                "\}" {
                    incr depth -1
                    if {$depth == 0} {
                        set end $index
                        break
                    }
                }
            }
        }
        if {$end < 0} {
            error "unbalanced group after offset $first"
        }
        set line_start [expr {[string last "\n" $text $first] + 1}]
        append kept [string range $text $start [expr {$line_start - 1}]]
        set start [expr {$end + 1}]
        if {[string index $text $start] eq "\n"} {
            incr start
        }
        incr dropped
    }
    append kept [string range $text $start end]
    return [list $kept $dropped]
}

# The power run adds each macro's specified power to what its Liberty states, and
# the kit's fakeram views charge 1.345 pJ a clock edge. The copies keep the timing
# tables and drop every power figure, so a macro counts exactly its specified power.
if {[llength $argv] < 2} {
    puts stderr "usage: tclsh scripts/strip_macro_power.tcl OUT_DIR MACRO..."
    exit 2
}
set out_dir [lindex $argv 0]
set macros [lrange $argv 1 end]

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "strip_macro_power: FLOW_HOME is not set"
    exit 1
}
set kit_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
file mkdir $out_dir

foreach macro $macros {
    # Read the kit's view
    set source [file join $kit_dir $macro.lib]
    if {![file readable $source]} {
        puts stderr "strip_macro_power: no Liberty file $source"
        exit 1
    }
    set channel [open $source r]
    set text [read $channel]
    close $channel
    if {![regexp -- "cell\\s*\\(\\s*\"?$macro\"?\\s*\\)" $text]} {
        puts stderr "strip_macro_power: $source has no cell $macro"
        exit 1
    }

    # Remove dynamic and leakage power
    lassign [drop_groups $text {internal_power\s*\(\s*\)\s*\{}] text groups
    lassign [drop_groups $text {leakage_power\s*\(\s*\)\s*\{}] text leakage_groups
    set leakage_lines [regsub -all -line {^\s*cell_leakage_power\s*:[^;]*;\s*\n} $text "" text]
    if {$groups == 0} {
        puts stderr "strip_macro_power: $source has no internal_power group to remove"
        exit 1
    }
    if {[regexp {\minternal_power|\mcell_leakage_power} $text]} {
        puts stderr "strip_macro_power: power data is left in the copy of $macro"
        exit 1
    }

    # Write the copy
    set target [file join $out_dir $macro.lib]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
    puts "strip_macro_power: $target ($groups internal_power groups, [expr {$leakage_groups + $leakage_lines}] leakage entries removed)"
}
