# ==================================================================
# views_sdc.tcl   Mode SDC with resolved port budgets
# ==================================================================

set build      [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database   [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build/pnr/6_final.odb"}]
set spef       $::env(VIEWS_SPEF)
set mode_sdc   $::env(VIEWS_MODE_SDC)
set standalone $::env(VIEWS_STANDALONE)
file mkdir [file dirname $standalone]
file delete $standalone

# The port budgets of the mode SDC count from the register nearest the
# mean clock arrival, which the installed helper picks in the session.
# All three corners are loaded, so the register picked is the one that
# stays nearest the mean at SS, TT and FF together.
set ::hfe_corners {slow typical fast}
source flow/platform.tcl
hfe_read_libs
source flow/seq_slvt.tcl
hfe_read_seq_slvt
read_db $database

# The SPEF is read once a corner. One read with several corners loaded
# can leave the faster corners' delays off, which moves the pick.
foreach corner $::hfe_corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $mode_sdc

# ==================================================================
# Resolve
# ==================================================================

set channel [open $mode_sdc]
set text [read $channel]
close $channel

set helper_lines [regexp -all -line -inline {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text]
if {[llength $helper_lines] != 1} {
    error "$mode_sdc sources /opt/signoff/sdc.tcl [llength $helper_lines] times, expected once"
}
regsub -line {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*\n} $text {} text

set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {set clock}]]
if {[llength $clocks] == 0} {
    error "no at_mean_arrival in $mode_sdc"
}
foreach clock $clocks {
    lassign [at_mean_arrival $clock] clock_option name reference_option pin
    if {$reference_option ne "-reference_pin"} {
        error "at_mean_arrival $clock gave no reference pin; the clocks are not propagated"
    }
    set pin_name [get_full_name $pin]
    set resolved "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
    set text [string map [list "\[at_mean_arrival $clock\]" $resolved] $text]
    puts "$clock: port budgets from $pin_name"
}

foreach pattern {{^\s*source\s} {^[^#]*\m(at_mean_arrival|mean_clock_arrival)\M}} {
    if {[regexp -line $pattern $text line]} {
        error "left unresolved in $mode_sdc: [string trim $line]"
    }
}

# ==================================================================
# Write
# ==================================================================

set banner "# Written by flow/views_sdc.tcl from $mode_sdc for [file tail $database].
# Port budgets count from the register clock pins named below, the ones
# nearest the mean clock arrival at SS, TT and FF together. The clock
# tree is built, so the clocks are propagated.
set ::clock_tree_built 1

"
set channel [open $standalone.tmp w]
puts -nonewline $channel $banner$text
close $channel
file rename -force $standalone.tmp $standalone
puts "Standalone SDC: $standalone"
