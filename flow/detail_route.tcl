# ==================================================================
# detail_route.tcl   Detailed routing on M2 to M7
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set_thread_count [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 8}]
file mkdir $reports

source flow/platform.tcl
hfe_read_libs
set route_from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_grt"}]
read_db $out_dir/$route_from.odb

# ==================================================================
# Detailed routing
# ==================================================================

# The reserved M7 tracks are block obstructions over the whole die
# height, so the router keeps its wires off them. DRT_END_ITER is the
# router's last iteration, counted from 0 (run r12's cap of 1 ran two);
# a capped run leaves its markers in the database for the routing check
# to count.
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 10 \
    -droute_end_iter $end_iter \
    -verbose 1

# ASAP7's technology LEF has no antenna rules, so check_antennas has
# nothing to judge; it is run to keep its report.
check_antennas -report_file $reports/route_antennas.txt

write_db $out_dir/5_2_route.odb
