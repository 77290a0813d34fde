# ==================================================================
# port_slacks.tcl   Worst and per-port slacks of one session
# ==================================================================
#
# Flat:  CHECK_CORNER=slow CHECK_SDC=... CHECK_SPEF=... CHECK_OUT=x.tsv
#        openroad -no_splash -no_init -exit scripts/port_slacks.tcl
# Model: CHECK_CORNER=slow CHECK_SDC=... CHECK_MODEL=hfe_ss.lib CHECK_EARLY_MODEL=hfe_ss_early.lib
#        CHECK_NETLIST=hfe.v CHECK_OUT=x.tsv sta -no_splash -no_init -exit scripts/port_slacks.tcl
# The model is timed as the only cell of a wrapper with the block's ports,
# the late model as the max library and the early one as the min library.

proc fail {message} {
    puts "port_slacks: FAIL: $message"
    exit 1
}

set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set corner $::env(CHECK_CORNER)
set sdc    $::env(CHECK_SDC)
set out    $::env(CHECK_OUT)
if {$corner ni {slow typical fast}} {
    fail "CHECK_CORNER is $corner, expected slow, typical or fast"
}
file mkdir [file dirname $out]
file delete $out

# ==================================================================
# Design
# ==================================================================

if {[info exists ::env(CHECK_MODEL)]} {
    set model $::env(CHECK_MODEL)
    set early_model $::env(CHECK_EARLY_MODEL)
    set netlist $::env(CHECK_NETLIST)
    foreach file [list $model $early_model $netlist $sdc] {
        if {![file exists $file]} {
            fail "missing $file"
        }
    }
    read_liberty -max $model
    read_liberty -min $early_model

    # Wrapper with the block's ports, taken from the netlist view
    set channel [open $netlist]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "    $direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*endmodule} $line]} {
            break
        }
    }
    close $channel
    if {[llength $names] == 0} {
        fail "no port declarations in $netlist"
    }
    set wrapper [file rootname $out]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module hfe_model_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "    hfe u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design hfe_model_top

    # The model holds only ports, so exceptions on inner cells and pins,
    # and the derates, which its arcs already contain, are left out.
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set command ""
    set kept 0
    set dropped 0
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set words [string trim $command]
        set command ""
        if {$words eq "" || [string match #* $words]} {
            continue
        }
        if {[regexp {get_cells|get_pins|get_nets|get_lib_cells|^set_timing_derate} $words]} {
            incr dropped
            continue
        }
        if {[catch {uplevel #0 $words} message]} {
            fail "cannot apply to the model: [string range $words 0 120]: $message"
        }
        incr kept
    }
    puts "model constraints: $kept commands applied, $dropped on inner objects or derates left out"
} else {
    set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/pnr/6_final.odb"}]
    set spef $::env(CHECK_SPEF)
    foreach file [list $database $spef $sdc] {
        if {![file exists $file]} {
            fail "missing $file"
        }
    }
    set ::hfe_corners [list $corner]
    source flow/platform.tcl
    hfe_read_libs
    source flow/seq_slvt.tcl
    hfe_read_seq_slvt
    read_db $database
    read_spef $spef

    # As at sign-off, the SDC comes after the parasitics.
    set ::clock_tree_built 1
    if {[catch {source $sdc} message]} {
        fail "cannot read $sdc: $message"
    }
    if {[info exists ::env(CHECK_WRITE_SDC)]} {
        write_sdc -no_timestamp $::env(CHECK_WRITE_SDC)
    }
}

# ==================================================================
# Slacks
# ==================================================================

proc ps {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} {
        return [format %.2f $value]
    }
    return inf
}

set channel [open $out.tmp w]
puts $channel "worst\tsetup\t[ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $channel "worst\thold\t[ps [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set ports 0
foreach port [lsort [lmap object [all_inputs] {get_full_name $object}]] {
    set object [get_ports $port]
    puts $channel "input\t$port\t[ps [get_property $object slack_max]]\t[ps [get_property $object slack_min]]"
    incr ports
}
foreach port [lsort [lmap object [all_outputs] {get_full_name $object}]] {
    set object [get_ports $port]
    puts $channel "output\t$port\t[ps [get_property $object slack_max]]\t[ps [get_property $object slack_min]]"
    incr ports
}
close $channel
file rename -force $out.tmp $out
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
puts "port_slacks: $ports ports written to $out"
