# ==================================================================
# detail_place.tcl   Repair, timing repair and legal placement
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $reports

source flow/platform.tcl
hfe_read_libs
read_db $out_dir/3_3_scan_stitch.odb
hfe_design_settings
read_sdc constraints/hfe_func.sdc

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ==================================================================
# Repair and legalization
# ==================================================================

# scan_en is held at 0 in the functional SDC, and repair_design leaves a
# constant net alone, so its 11,000 loads would get no buffer tree.
# The case value is lifted for the electrical repair only.
# Every switching port meets a buffer of its own, which keeps the
# port's load and slew independent of the logic behind it. Run r12 found
# 617 ports wired straight to logic. scan_en gets its buffer here too,
# since buffer_ports skips an input under case analysis.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Setup repair is bounded to 50 passes to keep the stage within the
# placement time budget.
estimate_parasitics -placement
repair_timing -setup -max_passes 50
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose -report_file_name $reports/place_check.txt

write_db $out_dir/3_4_place.odb

# ==================================================================
# Reports
# ==================================================================

# Timing at the slow corner with the mode SDC's 5% derate and
# uncertainties, parasitics estimated from placement
estimate_parasitics -placement
set timing_reports {
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20}
    {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1}
    {report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1}
}
file delete $reports/place_timing.txt
foreach report $timing_reports {
    tee -quiet -append -file $reports/place_timing.txt $report
}
report_worst_slack -max -digits 1

# Utilization of the core by standard cells, taps and macros
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set channel [open $reports/place_utilization.txt w]
puts $channel [format "core area            %10.1f um2" $core_area]
puts $channel [format "standard cells       %10.1f um2  %6d instances" $cell_area $cell_count]
puts $channel [format "taps                 %10.1f um2" $tap_area]
puts $channel [format "macros               %10.1f um2" $macro_area]
puts $channel [format "utilization          %10.4f" [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $channel [format "starting utilization %10.4f" [[odb::dbDoubleProperty_find $block hfe_start_util] getValue]]
close $channel
tee -quiet -append -file $reports/place_utilization.txt {report_design_area}

# Congestion from a global route of this session's copy; the guides are
# not written back into the placed database. The report file lists the
# overflowing cells only, so the usage table goes to its own file.
tee -quiet -file $reports/place_congestion.txt \
    [list global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt]

# ==================================================================
# Layout picture
# ==================================================================

# Rectangles by kind for scripts/layout_picture.py
set channel [open $reports/place_shapes.txt w]
proc put_box {kind box} {
    global channel
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
put_box die [$block getDieArea]
put_box core $core
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[regexp {^(SDFH|DFFHQN)x} [$master getName]]} {
        set kind flop
    } else {
        set kind cell
    }
    put_box $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    put_box blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            put_box pin $box
        }
    }
}
close $channel
