# ==================================================================
# views_model.tcl   Liberty timing model at one corner
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build/pnr/6_final.odb"}]
set corner   $::env(VIEWS_CORNER)
set spef     $::env(VIEWS_SPEF)
set sdc      $::env(VIEWS_SDC)
set liberty  $::env(VIEWS_LIB)
file mkdir [file dirname $liberty]
file delete $liberty

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top level.
if {$corner ni {slow fast}} {
    error "VIEWS_CORNER is $corner, expected slow or fast"
}
set ::hfe_corners [list $corner]
source flow/platform.tcl
hfe_read_libs
read_db $database
read_spef $spef

# The SDC has no set_driving_cell, which write_timing_model would count
# into every arc through the clock port.
set ::clock_tree_built 1
read_sdc $sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set library [file rootname [file tail $liberty]]
write_timing_model -library_name $library -cell_name hfe $liberty

if {![file exists $liberty] || [file size $liberty] == 0} {
    error "no timing model written to $liberty"
}
puts "Timing model $library: [file size $liberty] bytes"
