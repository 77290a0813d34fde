# ==================================================================
# views_model.tcl   Liberty timing model at one corner
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build/pnr/6_final.odb"}]
set corner   $::env(VIEWS_CORNER)
set spef     $::env(VIEWS_SPEF)
set sdc      $::env(VIEWS_SDC)
set liberty  $::env(VIEWS_LIB)
file mkdir [file dirname $liberty]
file delete $liberty

# One corner a session. With several loaded, the fast model takes the
# slow corner's clock-to-output and hides hold misses at the top level.
if {$corner ni {slow typical fast}} {
    error "VIEWS_CORNER is $corner, expected slow, typical or fast"
}
set ::hfe_corners [list $corner]
source flow/platform.tcl
hfe_read_libs
source flow/seq_slvt.tcl
hfe_read_seq_slvt
read_db $database
read_spef $spef

# The SDC has no set_driving_cell and no set_load. write_timing_model
# would count the driving cell into every arc through the clock port,
# and the port load into every output table, where the top level adds
# its own load again.
set ::clock_tree_built 1
read_sdc $sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set library [file rootname [file tail $liberty]]
write_timing_model -library_name $library -cell_name hfe $liberty

if {![file exists $liberty] || [file size $liberty] == 0} {
    error "no timing model written to $liberty"
}

# ==================================================================
# SRAM estimates
# ==================================================================

# The SRAM macros have a typical view only, so each port whose timing
# cone meets a macro pin carries an estimate. Clock ports are left out
# because their arcs are the tree's latency, which no macro is part of.
set macro_pins {}
foreach master $macro_masters {
    foreach inst [get_cells -quiet -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $inst] {
            dict set macro_pins [get_full_name $pin] 1
        }
    }
}
if {[dict size $macro_pins] == 0} {
    error "no pin of the SRAM macros $macro_masters found"
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set estimated {}
set traced 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cone [get_fanout -flat -from $port -endpoints_only]
    } else {
        set cone [get_fanin -flat -to $port -startpoints_only]
    }
    if {[llength $cone] > 0} {
        incr traced
    }
    foreach pin $cone {
        if {[dict exists $macro_pins [get_full_name $pin]]} {
            lappend estimated $name
            break
        }
    }
}

if {$traced == 0} {
    error "no port has a timing cone, so the SRAM estimates cannot be found"
}

set channel [open $liberty]
set text [read $channel]
close $channel

# write_timing_model leaves the timing derates out, so the model holds
# nominal delays and the top level applies its own derates.
set note "Estimate: timing through an SRAM macro, whose view is typical only"
set library_note "hfe at corner $corner from [file tail $database], nominal delays without\
the timing derates of sign-off. Ports whose timing meets a typical-only SRAM view\
(estimates): [expr {[llength $estimated] ? [join $estimated {, }] : {none}}]"
if {[regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$library_note\";" text] != 1} {
    error "no library comment in $liberty to hold the SRAM note"
}
set lines {}
set marked 0
foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && $name in $estimated} {
        lappend lines "      /* $note */"
        incr marked
    }
}
if {$marked != [llength $estimated]} {
    error "$marked of [llength $estimated] SRAM estimate pins found in $liberty"
}
set text [join $lines \n]

set channel [open $liberty.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $liberty.tmp $liberty

puts "SRAM estimates: [llength $estimated] of $traced traced ports ([join [lrange $estimated 0 9] { }])"
puts "Timing model $library: [file size $liberty] bytes"
