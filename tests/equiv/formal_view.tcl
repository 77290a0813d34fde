# ============================================================================
# formal_view.tcl   Flat cycle view of hfe for equivalence
# ============================================================================

yosys -import

set root $::env(EQUIV_ROOT)
set out  $::env(EQUIV_OUT)

# RTL list of the checkout under test
set channel [open $root/design.json]
set files {}
foreach line [split [read $channel] \n] {
    if {[regexp {"(rtl/[^"]+\.sv)"} $line -> file] && ![string match *hfe_clock_gate.sv $file]} {
        lappend files $root/$file
    }
}
close $channel
if {[llength $files] == 0} {
    error "no RTL files in $root/design.json"
}

read_slang --top hfe --ignore-assertions --no-implicit-memories \
    [file dirname [info script]]/macro_stubs.sv {*}$files
hierarchy -check -top hfe
yosys proc
async2sync
dffunmap
opt_clean
splitnets -format __

# One name from a selection that must hold exactly one object
proc only_one {what args} {
    set names [tee -q -s result.string select -list {*}$args]
    set names [lsearch -all -inline -not $names {}]
    if {[llength $names] != 1} {
        error "$what: expected one object, found [llength $names]: $names"
    }
    set name [lindex [split [lindex $names 0] /] 1]
    if {[string index $name 0] ne "\$"} {
        set name \\$name
    }
    return $name
}

# ==================================================================
# Clock gates become flop enables
# ==================================================================

# Each latch gate opens its clock for the edge after a cycle in which en
# was high, so its flops are modelled as enable flops on the free clock.
# The scan enable is left out, as sign-off holds it low in function mode.
set gates [tee -q -s result.string select -list t:hfe_clock_gate]
set gates [lsearch -all -inline -not $gates {}]
if {[llength $gates] == 0} {
    error "no hfe_clock_gate instances"
}
set gated_flops 0
foreach entry $gates {
    set gate   [lindex [split $entry /] 1]
    set enable [only_one "$gate en"   c:$gate %x:+\[en\] c:$gate %d]
    set clock  [only_one "$gate clk"  c:$gate %x:+\[clk\] c:$gate %d]
    set gated  [only_one "$gate gclk" c:$gate %x:+\[gclk\] c:$gate %d]
    set flops  [tee -q -s result.string select -list w:[string trimleft $gated \\] %co:+\$dff\[CLK\] w:[string trimleft $gated \\] %d]
    set flops  [lsearch -all -inline -not $flops {}]
    set loads  [tee -q -s result.string select -list w:[string trimleft $gated \\] %co w:[string trimleft $gated \\] %d]
    set loads  [lsearch -all -inline -not $loads {}]
    if {[llength $flops] == 0 || [llength $flops] != [llength $loads]} {
        error "$gate: gated clock drives [llength $loads] cells, of which [llength $flops] flops"
    }
    foreach flop_entry $flops {
        set flop [lindex [split $flop_entry /] 1]
        chtype -set \$dffe c:$flop
        setparam -set EN_POLARITY 1 c:$flop
        connect -port $flop EN $enable
        connect -port $flop CLK $clock
        incr gated_flops
    }
    delete c:$gate
}
puts "formal_view: [llength $gates] clock gates, $gated_flops gated flop cells"

# ==================================================================
# Macros become ports
# ==================================================================

select -assert-min 9 t:fakeram*
expose -evert t:fakeram*
select -assert-none t:fakeram* t:hfe_clock_gate t:\$dlatch

# Plain flops with the enable as a feedback mux, as the equivalence
# passes read only those
dffunmap
select -assert-none t:\$dffe

# ==================================================================
# Names: ports and register outputs only
# ==================================================================

opt_clean
select -set registers t:\$dff %x:+\[Q\] t:\$dff %d
yosys rename -hide w:* @registers %d i:* %d o:* %d
opt_clean
stat
write_rtlil $out
