# ==================================================================
# views_model.tcl   Late and early Liberty models at one corner
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build/pnr/6_final.odb"}]
set corner   $::env(VIEWS_CORNER)
set spef     $::env(VIEWS_SPEF)
set sdc      $::env(VIEWS_SDC)
set liberty  $::env(VIEWS_LIB)
set early_liberty $::env(VIEWS_EARLY_LIB)
file mkdir [file dirname $liberty]
file delete $liberty $early_liberty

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
set library_note "hfe at corner $corner from [file tail $database], late clock-to-output\
delays (longest paths), nominal delays without the timing derates of sign-off; read as\
the max library beside [file rootname [file tail $early_liberty]], which holds the early\
delays for hold. Ports whose timing meets a typical-only SRAM view\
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

# ==================================================================
# Early model
# ==================================================================

# write_timing_model gives each clock-to-output arc the late table only,
# which makes output hold optimistic at the top level. The early model
# is the same library with each of those tables moved by the difference
# between the shortest and the longest path to the port, rise and fall,
# from that clock edge. The driver's load dependence is the late one.
# The top level reads it as the min library of the corner.
proc clock_of_port {name} {
    foreach clock [all_clocks] {
        if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
            return $clock
        }
    }
    error "no clock on port $name"
}

proc port_arrival {port rise_fall edge clock side} {
    set path [find_timing_paths -path_delay $side -${rise_fall}_to $port $edge $clock]
    if {[llength $path] == 0} {
        return ""
    }
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] < 0 && [get_ports -quiet $start] ne ""} {
        error "the $side path to [get_full_name $port] starts at the input $start, which the model's clock-to-output arcs leave out"
    }
    return [get_property [lindex [get_property $path points] end] arrival]
}

# Shift of each clock-to-output arc, keyed by output, clock pin and edge
set shifts {}
set untimed {}
set pin ""
set related ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $line -> type]} {
        set clock [clock_of_port $related]
        set edge [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
        set shift {}
        foreach rise_fall {rise fall} {
            set early [port_arrival [get_ports $pin] $rise_fall $edge $clock min]
            set late  [port_arrival [get_ports $pin] $rise_fall $edge $clock max]
            if {$early eq "" || $late eq ""} {
                lappend untimed "$pin $rise_fall from $related"
                lappend shift 0.0
            } else {
                lappend shift [expr {$early - $late}]
            }
        }
        dict set shifts $pin,$related,$type $shift
    }
}
if {[dict size $shifts] == 0} {
    error "no clock-to-output arc in $liberty"
}

# Library with the shifted delay tables
set early_library [file rootname [file tail $early_liberty]]
set lines {}
set pin ""
set related ""
set key ""
set table ""
set moved 0
foreach line [split $text \n] {
    if {[regexp {^(\s*library\s*\()[^)]*(\).*)$} $line -> head tail]} {
        set line $head$early_library$tail
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set related ""
        set key ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
        set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        set key [expr {[dict exists $shifts $pin,$related,$type] ? "$pin,$related,$type" : ""}]
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> group]} {
        set table $group
    } elseif {$key ne "" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set shift [lindex [dict get $shifts $key] [expr {$table eq "cell_rise" ? 0 : 1}]]
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line $head[join $values ,]$tail
        incr moved
    }
    lappend lines $line
}
if {$moved != 2 * [dict size $shifts]} {
    error "$moved delay tables moved in the early model, expected [expr {2 * [dict size $shifts]}]"
}
set text [join $lines \n]

set early_note "hfe at corner $corner from [file tail $database], early clock-to-output\
delays (shortest paths) for hold, nominal delays without the timing derates of sign-off;\
read as the min library beside $library. Arcs left at the late delay, with no timed\
shortest path: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
if {[regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$early_note\";" text] != 1} {
    error "no library comment in the early model"
}

set channel [open $early_liberty.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $early_liberty.tmp $early_liberty

set largest [tcl::mathfunc::min {*}[concat {*}[dict values $shifts]]]
puts [format "Early model %s: %d clock-to-output arcs, largest shift %.1f ps, %d left at the late delay" \
    $early_library [dict size $shifts] $largest [llength $untimed]]
