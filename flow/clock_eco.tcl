# ==================================================================
# clock_eco.tcl   Clock-pin slew repair on the routed database
# ==================================================================
#
# The tree builder can leave a leaf net that runs a long way to one or
# two far sinks, and on the routed wires such a pin's clock slew then
# exceeds sign-off's clock-pin limit of 60 ps at TT. In run r30, placed
# from synthesis, three clock pins were over it, the worst at 112.6 ps (a
# residue buffer register at the end of a leaf wire of 134 um), where
# run r25's worst was 31.0 ps; sign-off's clocks check failed on them.
#
# Not part of the build or CI: no make target runs this script or
# flow/clock_eco_timing.tcl now. They run at commit 3c50068, whose
# flow/pnr.mk has the stage (make clock-eco, between the timing ECO and
# the final stage). Its one run, on run r30's routed database (run r31),
# placed eight buffers but did not converge in detailed routing: 1,774
# markers after the router's first iteration and 1,546 after its second,
# 1,533 of them metal spacing on M1 and M2, 31 minutes an iteration, and
# the third stopped with DRT-1231 on a pin of an untouched net.
#
# The stage times the timing-ECO database on that stage's extraction at
# TT, and every clock input pin (register, clock gate or macro) whose
# slew exceeds CLOCK_ECO_SLEW_PS (default 50 ps, 10 ps under the limit)
# gets a clock buffer of the tree's own kind, placed halfway between its
# driver and those pins and driving them alone. Each such wire is then
# split in two of about half the length, which takes the slew down by
# about a factor of four, while the arrival changes by the buffer's delay
# less the wire delay saved. Only the new buffers are legalized (every
# other cell stays where it is), the two nets of each split are routed
# again globally and in detail, and every other wire is kept. The
# routed result is extracted in a session of its own, and the stage
# fails if a clock pin still exceeds the target.

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set threads  [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 8}]
set target   [expr {[info exists ::env(CLOCK_ECO_SLEW_PS)] ? $::env(CLOCK_ECO_SLEW_PS) : 50.0}]
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
set buffer_master BUFx12_ASAP7_75t_L
set_thread_count $threads
file mkdir $reports
file delete $reports/clock_eco.txt

# One corner, TT, at which the specification sets the limit. Setup and
# hold at SS and FF are reported from a session of their own at the end.
set ::hfe_corners {typical}
source flow/platform.tcl
source flow/cell_count.tcl
hfe_read_libs
source flow/seq_slvt.tcl
hfe_read_seq_slvt
read_db $out_dir/5_3_eco.odb
hfe_design_settings
set ::clock_tree_built 1
read_sdc constraints/hfe_func.sdc
set_case_analysis 0 [get_ports scan_en]
set block [ord::get_db_block]

proc clock_eco_log {line} {
    global reports
    puts $line
    set channel [open $reports/clock_eco.txt a]
    puts $channel $line
    close $channel
}

proc timing_line {label} {
    clock_eco_log [format "%-7s TT: setup %.1f ps (%d endpoints), hold %.2f ps (%d endpoints)" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}

# Clock input pins over the target at TT, grouped by net:
# dict net -> list of {pin slew}.
proc slow_clock_pins {target} {
    set over [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $target} {
            dict lappend over [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
        }
    }
    return $over
}

# Parasitics of the routed wires, from a session of its own (see
# flow/eco.tcl, extraction).
proc extract_into {odb spef} {
    global out_dir reports threads
    set script $out_dir/[file rootname [file tail $spef]]_extract.tcl
    set channel [open $script w]
    puts $channel "set ::hfe_corners {slow fast}"
    puts $channel "source flow/platform.tcl"
    puts $channel "hfe_read_libs"
    puts $channel "read_db $odb"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"
    puts $channel "write_spef $spef"
    close $channel
    file delete $spef
    exec openroad -no_splash -no_init -exit -threads $threads $script \
        > $reports/[file rootname [file tail $spef]]_extract.log 2>@1
    if {![file exists $spef]} {
        error "the extraction session wrote no SPEF for $odb"
    }
    read_spef $spef
}

# The timing ECO changed no wire, so its database has the routed
# database's extraction.
read_spef $out_dir/5_3_eco.spef
timing_line before
set over [slow_clock_pins $target]
clock_eco_log "clock pins over $target ps at TT: [llength [concat {*}[dict values $over]]] on [dict size $over] nets"
dict for {net pins} $over {
    foreach item $pins {
        clock_eco_log [format "  %-60s %6.1f ps  net %s" {*}$item $net]
    }
}

# ==================================================================
# Buffers
# ==================================================================

set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}

global_route -start_incremental
set new_names {}
set touched_nets {}
set index 0
dict for {net pins} $over {
    set db_net [sta::sta_to_db_net [get_nets $net]]
    set driver {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "clock net $net has no instance driver"
    }
    lassign [pin_xy $driver] dx dy
    set sx 0
    set sy 0
    set load_pins {}
    foreach item $pins {
        set name [lindex $item 0]
        lassign [pin_xy [sta::sta_to_db_pin [get_pins $name]]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend load_pins [get_pins $name]
    }
    set n [llength $pins]
    set x [expr {($dx + $sx / double($n)) / 2.0}]
    set y [expr {($dy + $sy / double($n)) / 2.0}]
    set buffer_name clkeco_buf_$index
    set net_name clkeco_net_$index
    lappend touched_nets $db_net
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    insert_buffer -buffer_cell $buffer_master -net [get_nets $net] -load_pins $load_pins \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name $buffer_name -net_name $net_name
    # insert_buffer may add a number to the names it is given, so the new
    # instance is found as the one that was not there before.
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    if {[llength $added] != 1} {
        error "insert_buffer added [llength $added] instances on $net"
    }
    set inst [lindex $added 0]
    set buffer_name [$inst getName]
    set new_net [[[$inst findITerm Y] getNet] getName]
    lappend new_names $buffer_name
    lappend touched_nets [[$inst findITerm Y] getNet]
    clock_eco_log [format "%s (%s) on %s at %.1f %.1f um, driving %d pins on %s, from %s" $buffer_name $buffer_master \
        $net [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]] $n $new_net [$driver getName]]
    incr index
}

# Only the new buffers move: every other placed cell is locked around
# the legalization.
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
foreach name $new_names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    clock_eco_log [format "%s legalized at %.3f %.3f um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The split nets lose their old wires and are routed again; every other
# net keeps its wires.
foreach db_net $touched_nets {
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/clock_eco_congestion.rpt
global_connect
check_placement -verbose -report_file_name $reports/clock_eco_check.txt

# ==================================================================
# Detailed routing
# ==================================================================

detailed_route \
    -output_drc $reports/clock_eco_drc.rpt \
    -droute_end_iter $end_iter \
    -verbose 1
set unrouted {}
foreach db_net $touched_nets {
    if {[$db_net getWire] eq "NULL"} {
        lappend unrouted [$db_net getName]
    }
}
if {[llength $unrouted] > 0} {
    clock_eco_log "nets without wires after detailed routing: $unrouted"
    exit 1
}
write_db $out_dir/5_4_clock_eco.odb
hfe_count_cells clock_eco $reports/clock_eco_cells.txt

# ==================================================================
# Result on the new extraction
# ==================================================================

extract_into $out_dir/5_4_clock_eco.odb $out_dir/5_4_clock_eco.spef
timing_line after
set left [slow_clock_pins $target]
set worst 0.0
foreach pins [dict values [slow_clock_pins 0.0]] {
    foreach item $pins {
        set worst [expr {max($worst, [lindex $item 1])}]
    }
}
clock_eco_log [format "worst clock-pin slew at TT after the repair: %.1f ps" $worst]
if {[dict size $left] > 0} {
    dict for {net pins} $left {
        foreach item $pins {
            clock_eco_log [format "  still over: %-60s %6.1f ps  net %s" {*}$item $net]
        }
    }
    exit 1
}

# Setup and hold at SS and FF on the new extraction, in a session with
# both corners (flow/clock_eco_timing.tcl).
exec env CLOCK_ECO_ODB=$out_dir/5_4_clock_eco.odb CLOCK_ECO_SPEF=$out_dir/5_4_clock_eco.spef \
    openroad -no_splash -no_init -exit -threads $threads flow/clock_eco_timing.tcl \
    > $reports/clock_eco_timing.txt 2>@1
set channel [open $reports/clock_eco_timing.txt]
set found 0
foreach line [split [read $channel] \n] {
    if {[string match "SS and FF:*" $line]} {
        clock_eco_log "after   $line"
        set found 1
    }
}
close $channel
if {!$found} {
    error "no timing summary in $reports/clock_eco_timing.txt"
}
