# ==================================================================
# eco.tcl   Timing repair on the routed database
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set_thread_count [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 8}]
file mkdir $reports

set ::hfe_corners {slow fast}
source flow/platform.tcl
source flow/cell_count.tcl
hfe_read_libs
read_db $out_dir/5_2_route.odb
hfe_design_settings
set ::clock_tree_built 1
read_sdc constraints/hfe_func.sdc

set block [ord::get_db_block]

# ==================================================================
# Extraction
# ==================================================================

# The routed wires are extracted with the platform's rules, and the
# same parasitics serve both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/5_3_eco_before.spef
foreach corner $::hfe_corners {
    read_spef -corner $corner $out_dir/5_3_eco_before.spef
}

file delete $reports/eco_timing.txt
proc eco_report {label} {
    global reports
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns   [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set line [format "ECO %-6s setup %.1f ps, total %.1f ps, hold %.1f ps, failing endpoints %d" \
        $label $setup $tns $hold [sta::endpoint_violation_count max]]
    puts $line
    set channel [open $reports/eco_timing.txt a]
    puts $channel $line
    close $channel
}
eco_report before

# ==================================================================
# Repair
# ==================================================================

# Every cell that the repair does not touch is locked, so detailed
# placement moves only new and resized cells. The masters and
# connections before the repair are kept to find the nets to reroute.
set locked {}
set master_of [dict create]
foreach inst [$block getInsts] {
    dict set master_of [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental

# scan_en's case value is lifted for the electrical repair, as in the
# earlier stages. Setup is repaired over every failing endpoint; hold
# keeps its margin from global routing.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
repair_timing -hold -hold_margin 10 -verbose
eco_report repair

if {[catch {detailed_placement} message]} {
    puts "detailed_placement failed ($message), trying a wider window"
    detailed_placement -max_displacement {2000 400}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Each net on a new or resized cell loses its wires, so the router
# connects it again from its new pins.
set changed 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed new or resized cells, [dict size $rerouted] nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

# ==================================================================
# Detailed routing of the changed nets
# ==================================================================

set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
    -output_drc $reports/eco_route_drc.rpt \
    -droute_end_iter $end_iter \
    -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

check_placement -verbose -report_file_name $reports/eco_check.txt
write_db $out_dir/5_3_eco.odb
hfe_count_cells eco $reports/eco_cells.txt

# ==================================================================
# Timing after the ECO
# ==================================================================

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
foreach corner $::hfe_corners {
    read_spef -corner $corner $out_dir/5_3_eco.spef
}
eco_report after
tee -quiet -append -file $reports/eco_timing.txt \
    {report_checks -path_delay max -group_path_count 10 -format end -digits 1}
tee -quiet -append -file $reports/eco_timing.txt \
    {report_checks -path_delay min -group_path_count 10 -format end -digits 1}
