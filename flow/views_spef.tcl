# ==================================================================
# views_spef.tcl   Extracted parasitics of the final database
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build/pnr/6_final.odb"}]
set views    [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set rules    $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $views

set spef $views/hfe.spef
file delete $spef

read_db $database

# The kit has one rule set, so one SPEF serves the slow and the fast
# corner alike.
define_process_corner -ext_model_index 0 nominal

extract_parasitics -ext_model_file $rules
write_spef $spef

# write_spef only reports when there is nothing to write, as on a
# database without routing.
if {![file exists $spef] || [file size $spef] == 0} {
    error "no SPEF written: nothing was extracted from $database"
}
puts "SPEF: [file size $spef] bytes"
