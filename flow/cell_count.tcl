# ==================================================================
# cell_count.tcl   Standard cells of a stage by origin
# ==================================================================

# Cells added by the tools are counted from their instance names in the
# database: repair buffers by the prefix that each repair gives them,
# and every other standard cell as the netlist's.
proc hfe_count_cells {stage file} {
    set prefixes {hold clkbuf_ clkload delaybuf_ clone rebuffer split wire load_slew max_cap input output place}
    set counts [dict create]
    foreach prefix $prefixes {
        dict set counts $prefix 0
    }
    dict set counts other 0
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match PHY_* [$inst getName]] || [string match TAP_* [$inst getName]]} {
            continue
        }
        incr total
        set kind other
        foreach prefix $prefixes {
            if {[string match ${prefix}* [$inst getName]]} {
                set kind $prefix
                break
            }
        }
        dict incr counts $kind
    }
    set channel [open $file w]
    puts $channel "stage $stage standard cells $total"
    dict for {kind count} $counts {
        puts $channel [format "  %-10s %6d" $kind $count]
    }
    close $channel
    puts "Cells after $stage: $total, hold buffers [dict get $counts hold]"
}
