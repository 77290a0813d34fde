# ============================================================================
# gate_enables.tcl   No clock gate enable after the header pass decision
# ============================================================================

yosys -import

set root $::env(EQUIV_ROOT)

set channel [open $root/design.json]
set files {}
foreach line [split [read $channel] \n] {
    if {[regexp {"(rtl/[^"]+\.sv)"} $line -> file] && ![string match *hfe_clock_gate.sv $file]} {
        lappend files $root/$file
    }
}
close $channel

read_slang --top hfe --ignore-assertions --no-implicit-memories \
    [file dirname [info script]]/macro_stubs.sv {*}$files
hierarchy -check -top hfe
yosys proc
opt_clean

# Forward cone of the pass decision through logic only
select -assert-count 1 w:r3_repass
set flops {$dff,$adff,$sdff,$dffe,$adffe,$sdffe,$dlatch,$aldff}
set gates [tee -q -s result.string select -list w:r3_repass %co*:-$flops t:hfe_clock_gate %i]
set gates [lsearch -all -inline -not $gates {}]
select -assert-min 20 t:hfe_clock_gate
if {[llength $gates] > 0} {
    error "clock gates with r3_repass in their enable cone: [join $gates {, }]"
}
puts "gate_enables: no clock gate enable depends on r3_repass"
