#!/usr/bin/env tclsh
# ==================================================================
# views_model_early_bad.tcl   Early model with one output arc moved
# ==================================================================
#
# Usage: tclsh tests/cases/views_model_early_bad.tcl EARLY.lib BAD.lib
# Copies the early model with the clock-to-output delay tables of
# s_axis_tready 30 ps larger, rise and fall, which makes its hold
# optimistic. The model check must fail on the copy.

lassign $argv source_lib bad_lib
set pin_name  s_axis_tready
set offset_ps 30.0

set channel [open $source_lib]
set lines [split [read $channel] \n]
close $channel

set in_pin   0
set in_arc   0
set table    ""
set changed  0
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_pin [expr {$name eq $pin_name}]
        set in_arc 0
    } elseif {$in_pin && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        set in_arc [expr {$type eq "rising_edge"}]
    } elseif {$in_arc && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
    } elseif {$in_arc && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $offset_ps}]}]
        set line $head[join $values ,]$tail
        incr changed
    }
    lappend out $line
}
if {$changed != 2} {
    puts "views_model_early_bad: changed $changed delay tables of the $pin_name clock-to-output arc in $source_lib, expected 2 (rise and fall)"
    exit 1
}

file mkdir [file dirname $bad_lib]
set channel [open $bad_lib w]
puts -nonewline $channel [join $out \n]
close $channel
puts "views_model_early_bad: $bad_lib has the $pin_name clock-to-output delays $offset_ps ps larger"
