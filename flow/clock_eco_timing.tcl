# ==================================================================
# clock_eco_timing.tcl   Setup and hold of the clock-slew repair
# ==================================================================
#
# Run by flow/clock_eco.tcl on its database and extraction: worst setup
# and hold over SS and FF in the functional mode, and the ten worst
# endpoints of each. The same parasitics serve both corners, as in
# flow/eco.tcl. Not part of the build (see flow/clock_eco.tcl).

set ::hfe_corners {slow fast}
source flow/platform.tcl
hfe_read_libs
source flow/seq_slvt.tcl
hfe_read_seq_slvt
read_db $::env(CLOCK_ECO_ODB)
hfe_design_settings
set ::clock_tree_built 1
read_sdc constraints/hfe_func.sdc
set_case_analysis 0 [get_ports scan_en]
foreach corner $::hfe_corners {
    read_spef -corner $corner $::env(CLOCK_ECO_SPEF)
}
puts [format "SS and FF: setup %.1f ps (%d endpoints, %.1f ps in all), hold %.2f ps (%d endpoints)" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
