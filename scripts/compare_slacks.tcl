#!/usr/bin/env tclsh
# ==================================================================
# compare_slacks.tcl   Two port slack tables within a tolerance
# ==================================================================
#
# Usage: tclsh scripts/compare_slacks.tcl LABEL REFERENCE.tsv CANDIDATE.tsv TOLERANCE_PS
#            [-worst] [-skip {PORT ...}]
# Every port of the reference must be in the candidate with its setup
# and hold slack within the tolerance. -worst compares the sessions'
# worst setup and hold slacks too. Ports under -skip are reported but
# not judged.

proc fail {message} {
    puts "$::label: FAIL: $message"
    exit 1
}

set label [lindex $argv 0]
if {[llength $argv] < 4} {
    fail "usage: compare_slacks.tcl LABEL REFERENCE CANDIDATE TOLERANCE_PS \[-worst\] \[-skip PORTS\]"
}
lassign $argv label reference candidate tolerance
set with_worst 0
set skip       {}
set options [lrange $argv 4 end]
while {[llength $options] > 0} {
    set options [lassign $options option]
    switch -- $option {
        -worst  { set with_worst 1 }
        -skip   { set options [lassign $options skip] }
        default { fail "unknown option $option" }
    }
}
if {![string is double -strict $tolerance]} {
    fail "tolerance $tolerance is not a number"
}

proc read_table {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set channel [open $file]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            worst {
                dict set rows worst/[lindex $fields 1] [list worst [lindex $fields 2]]
            }
            input - output {
                dict set rows [lindex $fields 1] $fields
            }
            default {
                fail "$file: unreadable line: $line"
            }
        }
    }
    close $channel
    if {[dict size $rows] < 3} {
        fail "$file holds no ports"
    }
    return $rows
}

# Difference of two slacks in ps; unconstrained on both sides is 0.
proc difference {a b} {
    if {$a eq "inf" && $b eq "inf"} {
        return 0.0
    }
    if {$a eq "inf" || $b eq "inf"} {
        return Inf
    }
    return [expr {abs($a - $b)}]
}

set expected [read_table $reference]
set actual   [read_table $candidate]

# ==================================================================
# Compare
# ==================================================================

set largest   {setup 0.0 hold 0.0}
set skipped   0.0
set over      {}
set compared  0
dict for {name row} $expected {
    if {![dict exists $actual $name]} {
        lappend over "$name missing from $candidate"
        continue
    }
    set other [dict get $actual $name]
    if {[lindex $row 0] eq "worst"} {
        if {!$with_worst} {
            continue
        }
        set pairs [list [string range $name 6 end] [lindex $row 1] [lindex $other 1]]
    } else {
        set pairs [list setup [lindex $row 2] [lindex $other 2] hold [lindex $row 3] [lindex $other 3]]
    }
    incr compared
    foreach {side reference_slack candidate_slack} $pairs {
        set delta [difference $reference_slack $candidate_slack]
        if {$name in $skip} {
            set skipped [expr {max($skipped, $delta)}]
            continue
        }
        dict set largest $side [expr {max([dict get $largest $side], $delta)}]
        if {$delta > $tolerance} {
            lappend over [format "%-28s %-5s %10s ps against %10s ps" $name $side $candidate_slack $reference_slack]
        }
    }
}

# ==================================================================
# Report
# ==================================================================

foreach side {setup hold} {
    if {$with_worst && [dict exists $expected worst/$side]} {
        puts [format "%s: worst %-5s %10s ps against %10s ps" $label $side \
            [lindex [dict get $actual worst/$side] 1] [lindex [dict get $expected worst/$side] 1]]
    }
}
puts [format "%s: %d items, largest difference setup %.2f ps, hold %.2f ps, tolerance %.2f ps" \
    $label $compared [dict get $largest setup] [dict get $largest hold] $tolerance]
if {[llength $skip] > 0} {
    puts [format "%s: not judged: %s (largest difference %.2f ps)" $label [join $skip {, }] $skipped]
}
if {[llength $over] > 0} {
    foreach line [lrange $over 0 19] {
        puts "    $line"
    }
    fail "[llength $over] slacks differ by more than $tolerance ps"
}
puts "$label: PASS"
