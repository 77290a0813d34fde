# ==================================================================
# check_abstract_bad.tcl   Faulty copies of the abstract LEF
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/pnr/6_final.odb"}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build/views/hfe.lef"}]
set out_dir  [expr {[info exists ::env(BAD_DIR)] ? $::env(BAD_DIR) : "$build/views_work/check_bad"}]
set fault    $::env(FAULT)
file mkdir $out_dir

# Track 500 of the reserved set (x = 0.016 + 500 * 0.192 um)
set track_x 96.016

proc copy_with_m7 {from to rects} {
    set channel [open $from]
    set lines [split [read $channel] \n]
    close $channel
    set out {}
    foreach line $lines {
        lappend out $line
        if {[string trim $line] eq "OBS"} {
            lappend out "    LAYER M7 ;"
            foreach rect $rects {
                lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
            }
        }
    }
    set channel [open $to w]
    puts -nonewline $channel [join $out \n]
    close $channel
}

switch $fault {
    kept {
        # Abstract written straight from the database, floorplan
        # obstructions and all
        read_db $database
        write_abstract_lef -bloat_occupied_layers $out_dir/kept.lef
    }
    track {
        # Minimum-width obstruction on the reserved track
        copy_with_m7 $lef_file $out_dir/track.lef \
            [list [list [expr {$track_x - 0.016}] 100.0 [expr {$track_x + 0.016}] 110.0]]
    }
    wide {
        # Obstruction 64 nm wide, 32 nm from the edge of a wire on the
        # track, where its width calls for 72 nm
        copy_with_m7 $lef_file $out_dir/wide.lef \
            [list [list [expr {$track_x + 0.048}] 100.0 [expr {$track_x + 0.112}] 110.0]]
    }
    default {
        error "unknown FAULT $fault"
    }
}
