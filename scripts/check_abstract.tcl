# ==================================================================
# check_abstract.tcl   Abstract LEF against the reserved M7 tracks
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/pnr/6_final.odb"}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build/views/hfe.lef"}]

read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

set failures 0
proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# ==================================================================
# Reserved tracks
# ==================================================================

# Track index 0 mod 3 of the M7 grid in the database. A top-level wire
# of minimum width runs on the track, so an obstruction must keep the
# spacing that its own width calls for from that wire's edge. The
# abstract is in die coordinates with the die's lower left corner at 0 0.
set reserved_every 3
set m7   [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set die  [$block getDieArea]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "no single M7 track pattern in $database"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "die origin is not 0 0 in $database"
}
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set reserved_step [expr {$reserved_every * $track_step}]
set half_width    [expr {[$m7 getWidth] / 2}]

set reserved {}
for {set x $track_origin} {$x - $half_width < [$die xMax]} {incr x $reserved_step} {
    lappend reserved $x
}
puts [format "      %d reserved M7 tracks at x = %.3f + %.3f k um" \
    [llength $reserved] [um $track_origin] [um $reserved_step]]

# Reserved track centres closer to the span x1 to x2 than keep_out
proc reserved_hits {x1 x2 keep_out} {
    global track_origin reserved_step reserved
    set hits {}
    set k [expr {max(0, int(floor(double($x1 - $keep_out - $track_origin) / $reserved_step)))}]
    for {} {$k < [llength $reserved]} {incr k} {
        set centre [lindex $reserved $k]
        if {$centre - $keep_out >= $x2} {
            break
        }
        if {$centre + $keep_out > $x1} {
            lappend hits $centre
        }
    }
    return $hits
}

# ==================================================================
# Abstract
# ==================================================================

set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

set macro_found 0
set size_ok 0
set in_obs 0
set obs_found 0
set layer ""
set obs_layers {}
set m7_shapes 0
set unread {}
set hits {}
foreach line $lines {
    set words [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $words -> name]} {
        set macro_found [expr {$name eq [$block getName]}]
    } elseif {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $words -> width height]} {
        set size_ok [expr {[dbu $width] == [$die xMax] && [dbu $height] == [$die yMax]}]
    } elseif {$words eq "OBS"} {
        set in_obs 1
        set obs_found 1
    } elseif {$in_obs && $words eq "END"} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
        lappend obs_layers $layer
    } elseif {$in_obs && $layer eq "M7"} {
        if {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x1 y1 x2 y2]} {
            lappend unread $words
            continue
        }
        incr m7_shapes
        set x1 [dbu $x1]
        set y1 [dbu $y1]
        set x2 [dbu $x2]
        set y2 [dbu $y2]
        set width [expr {min($x2 - $x1, $y2 - $y1)}]
        set keep_out [expr {$half_width + [$m7 getSpacing $width]}]
        foreach centre [reserved_hits $x1 $x2 $keep_out] {
            lappend hits [format "RECT %.3f %.3f %.3f %.3f, %.3f um from the centre of the track at x = %.3f (needs %.3f)" \
                [um $x1] [um $y1] [um $x2] [um $y2] \
                [um [expr {max(0, max($x1 - $centre, $centre - $x2))}]] [um $centre] [um $keep_out]]
        }
    }
}

result $macro_found "abstract $lef_file describes [$block getName]"
result $size_ok [format "abstract size is the die, %.3f by %.3f um" [um [$die xMax]] [um [$die yMax]]]
result $obs_found "abstract has an OBS section"

# Every routing layer carries block metal, so each must be obstructed.
set missing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 9 && [$layer getName] ni $obs_layers} {
        lappend missing [$layer getName]
    }
}
result [expr {[llength $missing] == 0}] "OBS on every routing layer M1 to M9"
if {[llength $missing] > 0} {
    puts "      missing: [join $missing {, }]"
}

result [expr {[llength $unread] == 0}] "every M7 obstruction is a rectangle ([llength $unread] other)"
foreach line [lrange $unread 0 9] {
    puts "      $line"
}
result [expr {[llength $hits] == 0}] \
    "no M7 obstruction on a reserved M7 track ($m7_shapes M7 rectangles, [llength $hits] too close)"
foreach line [lrange $hits 0 9] {
    puts "      $line"
}

# ==================================================================
# Verdict
# ==================================================================

if {$failures > 0} {
    puts "check_abstract: $failures FAILED ($lef_file)"
    exit 1
}
puts "check_abstract: reserved M7 tracks free ($lef_file)"
