# ==================================================================
# eco.tcl   Metal-free timing ECO on the routed database
# ==================================================================
#
# The routed wires are extracted, and setup is repaired on them over
# every failing endpoint by threshold-voltage swaps alone. A swap
# between the LVT, RVT and SLVT flavours of a cell keeps its outline and
# pin shapes (the kit's LEFs differ only in the implant layers of the
# obstruction), so the routed wires stay valid and nothing is routed
# again. Buffers and resizes are left out: in trial E of run r14 the
# detailed router, started on the routed database in a fresh session,
# took hours for the changed nets, and in trial E2 of run r20 it spent
# more than ten minutes on one tenth of its first iteration for 34 nets.
#
# The clock tree's buffers stay as built. The registers and gate copies
# at the ends of failing paths may take SLVT here, with the views of
# flow/seq_slvt.tcl; every other sequential cell stays LVT, as placed.

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $reports

set ::hfe_corners {slow fast}
source flow/platform.tcl
source flow/cell_count.tcl
hfe_read_libs
source flow/seq_slvt.tcl
hfe_read_seq_slvt
read_db $out_dir/5_2_route.odb
hfe_design_settings
set ::clock_tree_built 1
read_sdc constraints/hfe_func.sdc

set block [ord::get_db_block]

# ==================================================================
# Extraction
# ==================================================================

# The routed wires are extracted with the platform's rules, and the
# same parasitics serve both corners. The extraction runs in an
# OpenROAD session of its own, which writes no database: in this
# session it had rewritten every net's wires in its own order and left
# out the router's patches, and the GDS of the final database then
# lacked 11 shapes of the database (trials W and S2 of run r22).
set extract_script $out_dir/5_3_eco_extract.tcl
set channel [open $extract_script w]
puts $channel "set ::hfe_corners {slow fast}"
puts $channel "source flow/platform.tcl"
puts $channel "hfe_read_libs"
puts $channel "read_db $out_dir/5_2_route.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"
puts $channel "write_spef $out_dir/5_3_eco.spef"
close $channel
file delete $out_dir/5_3_eco.spef
exec openroad -no_splash -no_init -exit -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}] \
    $extract_script > $reports/eco_extract.log 2>@1
if {![file exists $out_dir/5_3_eco.spef]} {
    error "the extraction session wrote no SPEF (log $reports/eco_extract.log)"
}
foreach corner $::hfe_corners {
    read_spef -corner $corner $out_dir/5_3_eco.spef
}
set_case_analysis 0 [get_ports scan_en]

file delete $reports/eco_timing.txt
proc eco_report {label} {
    global reports
    set line [format "ECO %-6s setup %.1f ps, total %.1f ps, failing endpoints %d; hold %.2f ps, failing endpoints %d" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [sta::endpoint_violation_count max] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::endpoint_violation_count min]]
    puts $line
    set channel [open $reports/eco_timing.txt a]
    puts $channel $line
    close $channel
}
eco_report before

# ==================================================================
# Threshold-voltage swaps
# ==================================================================

set master_of [dict create]
foreach inst [$block getInsts] {
    dict set master_of [$inst getName] [[$inst getMaster] getName]
}

# The global router's callbacks are opened for the swaps (without them
# a swap stopped OpenROAD in trial E1 of run r20). The repair closes
# them again on its own, and closing them routes again every net that a
# swap touched and takes its detailed wires away: in trial E5 of run r22
# the final database had 2,077 fewer routed nets than the routed
# database it came from, and in trial T2 a repair of three iterations
# cost 986 nets their wires. So every net's wires are detached from it
# here, before the first swap, and attached again after the last. A
# swap moves no pin, so the wires fit the new cells as they fitted the
# old ones.
proc wire_size {} {
    set size 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set size [expr {$size + [$wire length]}]
        }
    }
    return $size
}
set wire_size_before [wire_size]
global_route -start_incremental
set detached {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend detached $net $wire
        $wire detach
    }
}

# Registers and gate copies at the ends of failing paths: the launching
# registers of every failing endpoint's worst path take SLVT for their
# clock-to-output, then the capturing registers and gate copies for
# their setup time. Each set is kept only if the total negative slack
# improves and hold is no worse. In trial F of run r20 on run r17's
# routed database the two sets took setup from -81.8 to -69.1 ps and
# the failing endpoints from 305 to 188.
proc slvt_master {master} {
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} name]} {
        return NULL
    }
    return [[ord::get_db] findMaster $name]
}
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
# The sets are taken again from the paths that still fail, up to three
# rounds, while a round swaps something.
for {set round 1} {$round <= 3} {incr round} {
    set launch [dict create]
    set capture [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        foreach {key set_name} {startpoint launch endpoint capture} {
            set pin [get_property $path $key]
            set name [get_full_name $pin]
            set cut [string last / $name]
            if {$cut < 0} {
                continue
            }
            set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
            if {$inst eq "NULL"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDFH|DFFHQN|ICG)} $master] && [slvt_master $master] ne "NULL"} {
                dict set $set_name [$inst getName] $inst
            }
        }
    }
    set kept 0
    foreach {set_name label} {launch "launching registers" capture "capturing registers and gate copies"} {
        set insts [dict values [set $set_name]]
        if {[llength $insts] == 0} {
            continue
        }
        set tns  [sta::total_negative_slack_cmd max]
        set hold [sta::worst_slack_cmd min]
        set old {}
        foreach inst $insts {
            # a register that launches one failing path and captures
            # another is already SLVT after the launching set
            set master [$inst getMaster]
            set new [slvt_master [$master getName]]
            if {$new eq "NULL"} {
                continue
            }
            lappend old [list $inst $master]
            $inst swapMaster $new
        }
        set tns_after  [sta::total_negative_slack_cmd max]
        set hold_after [sta::worst_slack_cmd min]
        if {$tns_after > $tns && $hold_after >= $hold} {
            set verdict "to SLVT"
            incr kept
        } else {
            foreach entry $old {
                lassign $entry inst master
                $inst swapMaster $master
            }
            set verdict "left in LVT"
        }
        puts [format "ECO round %d: %d %s %s, total %.1f -> %.1f ps, hold %.2f -> %.2f ps" \
            $round [llength $old] $label $verdict [expr {$tns * 1e12}] [expr {$tns_after * 1e12}] \
            [expr {$hold * 1e12}] [expr {$hold_after * 1e12}]]
    }
    if {$kept == 0} {
        break
    }
}
eco_report seq

# The clock tree's buffers and gate copies stay out of the repair (a
# dont_touch instance keeps its master).
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend clock_cells $inst
    } elseif {[string match BUF* $master]} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
        }
    }
}
set clock_names {}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
    lappend clock_names [$inst getName]
}
puts "Clock cells kept out of the repair: [llength $clock_cells]"
# The repair's passes are held to 150 iterations of about one swap
# each; after that each remaining endpoint gets one pass. On run r19's
# routed database (trial E4 of run r20) setup went from -64.8 to
# -53.8 ps in the first 110 iterations and gained 0.2 ps in the next
# hundred, at about 15 s an iteration. With the limit (trial E5 of run
# r22) the repair ended after 291 iterations and 58 minutes for the
# whole stage at four threads.
repair_timing -setup -sequence vt_swap -phases LEGACY -repair_tns 100 -max_passes 10 \
    -max_iterations 150 -skip_last_gasp -verbose
eco_report setup

# Hold: on each path that misses hold, the LVT and SLVT cells of the
# data path take RVT, and a capturing register its other flavour (the
# two differ in hold time). A path's swaps are kept only if its
# endpoint's hold slack improves, the worst hold slack is no worse, and
# setup is no worse in worst or total slack.
proc rvt_master {master} {
    if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} name]} {
        return NULL
    }
    return [[ord::get_db] findMaster $name]
}
proc other_seq_master {master} {
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} name] \
        || [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} name]} {
        return [[ord::get_db] findMaster $name]
    }
    return NULL
}
# Path objects go stale once a cell is swapped, so the endpoints are
# listed first and each one's path is found again when its turn comes.
proc endpoint_hold_path {endpoint} {
    return [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0]
}
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend hold_endpoints [get_full_name [get_property $path endpoint]]
}
set hold_kept 0
foreach endpoint $hold_endpoints {
    set path [endpoint_hold_path $endpoint]
    # in the library's time unit (ps)
    set slack [get_property $path slack]
    if {$slack >= 0} {
        continue
    }
    set swaps {}
    set points [get_property $path points]
    set last [expr {[llength $points] - 1}]
    set index -1
    foreach point $points {
        incr index
        set name [get_full_name [get_property $point pin]]
        set cut [string last / $name]
        if {$cut < 0} {
            continue
        }
        set inst [find_inst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFFHQN|DHLx|DLLx|ICG)} $master]} {
            # only the capturing register, never the launching one
            if {$index != $last} {
                continue
            }
            set new [other_seq_master $master]
        } else {
            set new [rvt_master $master]
        }
        if {$new ne "NULL" && [lsearch -exact $swaps $inst] < 0} {
            lappend swaps $inst $new
        }
    }
    if {[llength $swaps] == 0} {
        puts "ECO hold: $endpoint has no cell to swap"
        continue
    }
    set wns  [sta::worst_slack_cmd max]
    set tns  [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set old {}
    foreach {inst new} $swaps {
        lappend old $inst [$inst getMaster]
        $inst swapMaster $new
    }
    set wns_after  [sta::worst_slack_cmd max]
    set tns_after  [sta::total_negative_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    set slack_after [get_property [endpoint_hold_path $endpoint] slack]
    if {$slack_after > $slack && $hold_after >= $hold && $wns_after >= $wns && $tns_after >= $tns} {
        set verdict kept
        incr hold_kept
    } else {
        foreach {inst master} $old {
            $inst swapMaster $master
        }
        set verdict "undone"
    }
    puts [format "ECO hold: %s, %d swaps %s, its hold %.2f -> %.2f ps, worst hold %.2f -> %.2f ps, setup %.1f -> %.1f ps" \
        $endpoint [expr {[llength $swaps] / 2}] $verdict $slack $slack_after \
        [expr {$hold * 1e12}] [expr {$hold_after * 1e12}] [expr {$wns * 1e12}] [expr {$wns_after * 1e12}]]
}
# found again by name, as in the tree stage
foreach name $clock_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
    }
}
eco_report after

# Every instance is still there with the same cell in another flavour,
# and no instance was added.
proc base_cell {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}
set swapped 0
set wrong {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $master_of $name]} {
        lappend wrong "$name added ($master)"
        continue
    }
    set before [dict get $master_of $name]
    if {$before eq $master} {
        continue
    }
    if {[base_cell $before] ne [base_cell $master]} {
        lappend wrong "$name $before -> $master"
        continue
    }
    incr swapped
}
if {[llength $wrong] > 0 || [llength [$block getInsts]] != [dict size $master_of]} {
    puts "ECO: [llength $wrong] changes other than threshold-voltage swaps, instances [dict size $master_of] -> [llength [$block getInsts]]"
    foreach line [lrange $wrong 0 19] {
        puts "  $line"
    }
    exit 1
}
foreach {net wire} $detached {
    $wire attach $net
}
set unrouted {}
foreach {net wire} $detached {
    if {[$net getWire] ne $wire} {
        lappend unrouted [$net getName]
    }
}
set wire_size_after [wire_size]
if {[llength $unrouted] > 0 || $wire_size_after != $wire_size_before} {
    puts "ECO: [llength $unrouted] of [expr {[llength $detached] / 2}] routed nets lost their wires, wire data $wire_size_before -> $wire_size_after"
    foreach name [lrange $unrouted 0 19] {
        puts "  $name"
    }
    exit 1
}
puts "ECO: $swapped threshold-voltage swaps, no other change; all [expr {[llength $detached] / 2}] routed nets keep their wires"
set channel [open $reports/eco_timing.txt a]
puts $channel "ECO: $swapped threshold-voltage swaps, no other change; all [expr {[llength $detached] / 2}] routed nets keep their wires"
close $channel

write_db $out_dir/5_3_eco.odb
hfe_count_cells eco $reports/eco_cells.txt

tee -quiet -append -file $reports/eco_timing.txt \
    {report_checks -path_delay max -group_path_count 10 -format end -digits 1}
tee -quiet -append -file $reports/eco_timing.txt \
    {report_checks -path_delay min -group_path_count 10 -format end -digits 1}
