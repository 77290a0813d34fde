#!/usr/bin/env tclsh
# ==================================================================
# views_model_bad.tcl   Liberty model with one setup arc moved
# ==================================================================
#
# Usage: tclsh tests/cases/views_model_bad.tcl MODEL.lib BAD.lib
# Copies the model with the setup arc of s_axis_tvalid to clk 30 ps
# larger, rise and fall. The model check must fail on the copy.

lassign $argv source_lib bad_lib
set pin_name  s_axis_tvalid
set offset_ps 30.0

set channel [open $source_lib]
set lines [split [read $channel] \n]
close $channel

set in_pin   0
set in_setup 0
set changed  0
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set in_pin [expr {$name eq $pin_name}]
        set in_setup 0
    } elseif {$in_pin && [regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
        set in_setup [expr {$type eq "setup_rising"}]
    } elseif {$in_pin && $in_setup && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
        set line [format "%s%.5f%s" $head [expr {$value + $offset_ps}] $tail]
        incr changed
    }
    lappend out $line
}
if {$changed != 2} {
    puts "views_model_bad: changed $changed values of the $pin_name setup arc in $source_lib, expected 2 (rise and fall)"
    exit 1
}

file mkdir [file dirname $bad_lib]
set channel [open $bad_lib w]
puts -nonewline $channel [join $out \n]
close $channel
puts "views_model_bad: $bad_lib has the $pin_name setup arc $offset_ps ps larger"
