# ==================================================================
# check_clock_tree.tcl   Clock insertion delay and skew at one corner
# ==================================================================

# Inputs from the environment:
#   CHECK_ODB     routed database
#   CHECK_SPEF    its parasitics (one file serves every corner)
#   CHECK_CORNER  SS, TT or FF
#   CHECK_REPORT  report file, written whatever the verdict

foreach name {CHECK_ODB CHECK_SPEF CHECK_CORNER CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL clock tree: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
    puts "FAIL clock tree: unknown corner $corner"
    exit 1
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_SPEF)] {
    if {![file exists $file]} {
        puts "FAIL clock tree: missing $file"
        exit 1
    }
}

# ==================================================================
# Targets of specification section 10.5
# ==================================================================

# Insertion delay is the median clk arrival at the flops; skew is the
# spread of every clk flop's arrival; gate lead is how far a clock gate
# copy's clock pin runs ahead of the flops that it drives; the macro
# arrivals are offsets from the median flop arrival.
set target_insertion {SS 420.0 TT 320.0 FF 265.0}
set target_skew      {SS  60.0 TT  45.0 FF  38.0}
set target_lead      {SS  60.0 TT  45.0 FF  38.0}
set macro_offset {
    u_ctx_ctrl.g_bank*u_residue.u_macro  50.0
    u_ctx_ctrl.g_bank*u_state.u_macro     0.0
    u_tmpl_ctrl.u_tmpl.u_macro          -10.0
}
set macro_tolerance {SS 25.0 TT 20.0 FF 16.0}

# ==================================================================
# Design at the corner
# ==================================================================

set ::hfe_corners [dict get {SS slow TT typical FF fast} $corner]
set ::hfe_build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/platform.tcl
hfe_read_libs
source flow/seq_slvt.tcl
hfe_read_seq_slvt
read_db $::env(CHECK_ODB)
hfe_design_settings
set ::clock_tree_built 1
read_sdc constraints/hfe_func.sdc
read_spef $::env(CHECK_SPEF)

set block [ord::get_db_block]
set failures 0
set report [open $::env(CHECK_REPORT) w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}
proc judge {ok line} {
    global failures
    if {$ok} {
        say "PASS $line"
    } else {
        say "FAIL $line"
        incr failures
    }
}
proc arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value > 1e6} {
        return ""
    }
    return $value
}

# ==================================================================
# Flops on clk
# ==================================================================

# The database escapes the brackets of bus bits, STA does not.
set clk_flops [dict create]
foreach cell [all_registers -clock clk -cells] {
    dict set clk_flops [get_full_name $cell] 1
}
proc plain {name} {
    return [string map {\\ {}} $name]
}

set flop_arrivals {}
set unclocked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || ![dict exists $clk_flops [plain [$inst getName]]]} {
        continue
    }
    set value [arrival "[$inst getName]/CLK"]
    if {$value eq ""} {
        incr unclocked
        continue
    }
    lappend flop_arrivals [list $value [$inst getName]]
}
judge [expr {$unclocked == 0}] "clk flops without a clock arrival: $unclocked"
if {[llength $flop_arrivals] < 1000} {
    judge 0 "only [llength $flop_arrivals] clk flops found"
    close $report
    exit 1
}

set flop_arrivals [lsort -real -index 0 $flop_arrivals]
set count  [llength $flop_arrivals]
set values [lmap entry $flop_arrivals {lindex $entry 0}]
set median [lindex $values [expr {$count / 2}]]
set early  [lindex $flop_arrivals 0]
set late   [lindex $flop_arrivals end]
set skew   [expr {[lindex $late 0] - [lindex $early 0]}]
set p1     [lindex $values [expr {$count / 100}]]
set p99    [lindex $values [expr {$count - 1 - $count / 100}]]

say [format "clk flops: %d, arrival min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps (%s)" \
    $count [lindex $early 0] $p1 $median $p99 [lindex $late 0] $corner]
say "  earliest [lindex $early 1], latest [lindex $late 1]"
judge [expr {$median <= [dict get $target_insertion $corner]}] \
    [format "insertion delay %.1f ps, target at most %.1f" $median [dict get $target_insertion $corner]]
judge [expr {$skew <= [dict get $target_skew $corner]}] \
    [format "skew %.1f ps, target at most %.1f" $skew [dict get $target_skew $corner]]

# ==================================================================
# Clock gate copies
# ==================================================================

# A gate copy drives its flops directly or through a buffer subtree.
proc gate_flops {net} {
    global clk_flops
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[gate_flops $out]
            }
        } elseif {[dict exists $clk_flops [plain [$inst getName]]]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

set worst_lead 0.0
set worst_gate ""
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set gate_arrival [arrival "[$inst getName]/CLK"]
    if {$gate_arrival eq ""} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach pin [gate_flops $net] {
        set value [arrival $pin]
        if {$value ne "" && $value - $gate_arrival > $worst_lead} {
            set worst_lead [expr {$value - $gate_arrival}]
            set worst_gate [$inst getName]
        }
    }
    incr gates
}
judge [expr {$gates > 0}] "clock gates on clk: $gates"
judge [expr {$worst_lead <= [dict get $target_lead $corner]}] \
    [format "gate lead %.1f ps (%s), target at most %.1f" $worst_lead $worst_gate [dict get $target_lead $corner]]

# ==================================================================
# SRAM clock pins
# ==================================================================

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set offset ""
    foreach {pattern value} $macro_offset {
        if {[string match $pattern [$inst getName]]} {
            set offset $value
        }
    }
    set value [arrival "[$inst getName]/clk"]
    if {$offset eq "" || $value eq ""} {
        judge 0 "[$inst getName]: no target or no clock arrival"
        continue
    }
    set miss [expr {$value - $median - $offset}]
    judge [expr {abs($miss) <= [dict get $macro_tolerance $corner]}] \
        [format "%s arrival %.1f ps, target %.1f, off by %+.1f" [$inst getName] $value [expr {$median + $offset}] $miss]
}
judge [expr {$macros == 9}] "SRAM macros: $macros of 9"

close $report
if {$failures > 0} {
    puts "CLOCK TREE FAIL ($corner): $failures item(s)"
    exit 1
}
puts "CLOCK TREE PASS ($corner)"
