# ==================================================================
# clock_gates.tcl   Clock gate masters held through setup repair
# ==================================================================

# Every ICG master is dont_use while a setup repair runs, so the gates
# keep their masters. Marking the gate instances dont_touch instead
# stopped the repair after the tree with ODB-0370, when it moved the
# enable pin of one gate to a new net.
proc hfe_hold_clock_gates {} {
    set_dont_use [get_lib_cells */ICG*]
}

proc hfe_release_clock_gates {} {
    unset_dont_use [get_lib_cells */ICG*]
    set channel [open $::hfe_build/cells/dont_use.txt]
    set names [lsearch -all -inline [split [string trim [read $channel]] \n] ICG*]
    close $channel
    set_dont_use [get_lib_cells -quiet $names]
}
