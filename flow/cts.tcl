# ==================================================================
# cts.tcl   Clock trees, macro clock pins and timing repair
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $reports

set ::hfe_corners {slow fast}
source flow/platform.tcl
hfe_read_libs
read_db $out_dir/3_4_place.odb
hfe_design_settings
read_sdc constraints/hfe_func.sdc

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ==================================================================
# Macro clock pins
# ==================================================================

# The tree builder would give the nine SRAMs a macro tree of their own,
# which arrives well before the register tree. Their clock pins are taken
# off the net here and hung on the nearest register leaf after the tree
# is built, so that they see the latency of the flops that they talk to.
set macro_clocks {}
set gate_clock [dict create]
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]]} {
        dict set gate_clock [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set flops {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    foreach gate [dict keys $gate_clock] {
        if {[dict get $gate_clock $gate] eq [$net getName]} {
            lappend flops [$block findInst $gate]
        }
    }
    lappend macro_clocks [list $inst $flops]
    $pin disconnect
}

# ==================================================================
# Clock gates at the leaves
# ==================================================================

# Each clock gate of the RTL drives up to 790 flops. Left at the top of
# its own subtree, its clock pin would arrive the whole subtree's delay
# before the flops that launch its enable, and the gating check would
# lose that much. Each gate is cloned here so that one copy drives a
# cluster of at most 96 flops within 80 um (width plus height) beside
# it, whose subtree is one or two buffers deep. Smaller clusters gain
# little more on the clock and spread the enable over more copies:
# clusters of 20 put eight buffers on the R3 input slot's enable.
# Clusters come from halving the sink set along its longer side.
set gate_cluster 96
set gate_span    [ord::microns_to_dbu 80.0]
set gate_master  [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc sink_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks {entries} {
    global gate_cluster gate_span
    set xs {}
    set ys {}
    foreach entry $entries {
        lappend xs [lindex $entry 0]
        lappend ys [lindex $entry 1]
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] <= $gate_cluster && $dx + $dy <= $gate_span} {
        return [list $entries]
    }
    if {[llength $entries] == 1} {
        return [list $entries]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_sinks [lrange $sorted $half end]]]
}

set clones 0
foreach gate [$block getInsts] {
    if {![string match ICGx* [[$gate getMaster] getName]]} {
        continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    set entries {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend entries [list {*}[sink_center $iterm] $iterm]
        }
    }
    set clusters [split_sinks $entries]
    $gate swapMaster $gate_master
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set copy $gate
            set net  $gclk
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            set net  [odb::dbNet_create $block "[$gclk getName]_$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach entry $macro_clocks {
                if {[lsearch -exact [lindex $entry 1] $gate] >= 0} {
                    lappend extra_sinks([lindex $entry 0]) $copy
                }
            }
            incr clones
        }
        set sum_x 0
        set sum_y 0
        foreach entry $cluster {
            lassign $entry x y iterm
            incr sum_x $x
            incr sum_y $y
            if {$index > 0} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set count [llength $cluster]
        $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "Clock gates: $clones copies added, clusters of at most $gate_cluster flops"
detailed_placement

# ==================================================================
# Clock trees
# ==================================================================

# LVT buffers only. Clock wires are estimated with the M5 values set by
# hfe_set_rc. Leaf clusters are kept small so that the clock-pin slew
# stays under 60 ps at the typical corner.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

# Each SRAM joins the leaf net, among those of the flops and clock gates
# that shared its clock net, whose driver is nearest to the SRAM's clock
# pin. Its clock pin (25 fF, as much as 40 flops) gets a buffer of its
# own beside the pin, which makes up the clock gate delay that the
# flops see after a gate's leaf.
set macro_buffers {}
foreach entry $macro_clocks {
    lassign $entry inst flops
    if {[info exists extra_sinks($inst)]} {
        lappend flops {*}$extra_sinks($inst)
    }
    set pin [$inst findITerm clk]
    set box   [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_net  NULL
    set best_dist 1e30
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$dist < $best_dist} {
                    set best_dist $dist
                    set best_net  $net
                }
            }
        }
    }
    if {$best_net eq "NULL"} {
        error "no register leaf for the clock pin of [$inst getName]"
    }
    set index  [llength $macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "clkbuf_macro_$index"]
    set net    [odb::dbNet_create $block "clknet_macro_$index"]
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $net setSigType CLOCK
    $buffer setLocation [expr {$pin_x - 2000}] $pin_y
    $buffer setPlacementStatus PLACED
    lappend macro_buffers $buffer
    puts [format "Macro clock: %s on %s through %s, %.1f um from its driver" \
        [$inst getName] [$best_net getName] [$buffer getName] [um $best_dist]]
}

write_db $out_dir/4_1_tree.odb

# ==================================================================
# Timing repair with propagated clocks
# ==================================================================

set ::clock_tree_built 1
read_sdc constraints/hfe_func.sdc
estimate_parasitics -placement

# scan_en is held at 0 by the mode SDC, and repair_design leaves a
# constant net alone, so the SE pins of the clock gate copies would get
# no buffers. The case value is lifted for the electrical repair only.
# Buffers added by repair join the supplies before the database is
# written.
repair_clock_nets
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_connect

# Setup repair with propagated clocks, on the worst tenth of the failing
# endpoints. The clock gate enables come late against their gates' early
# clock pins, and sizing and buffering there took the worst slack of
# run r12's tree from -333 to -179 ps in 250 iterations (22 minutes on
# four threads). The iteration cap bounds the stage's time.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_passes 10 -max_iterations 300 -verbose
detailed_placement

# Hold repair with propagated clocks, at both corners. Inputs are timed
# from the mean clock arrival, so stream registers on late leaves, SRAM
# write data and some scan inputs missed hold by up to 74 ps in run r12,
# with setup slack of 100 ps or more on each. Each takes two or three
# buffers. The margin covers the change from placement estimates to
# extracted wires.
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
global_connect

check_placement -verbose -report_file_name $reports/cts_check.txt

write_db $out_dir/4_cts.odb

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
file delete $reports/cts_timing.txt
# Worst setup paths come from the slow corner and worst hold paths from
# the fast one.
tee -quiet -append -file $reports/cts_timing.txt \
    {report_checks -path_delay max -group_path_count 5 -format end -digits 1}
tee -quiet -append -file $reports/cts_timing.txt \
    {report_checks -path_delay min -group_path_count 5 -format end -digits 1}
tee -quiet -append -file $reports/cts_timing.txt {report_worst_slack -max -digits 1}
tee -quiet -append -file $reports/cts_timing.txt {report_worst_slack -min -digits 1}
tee -quiet -append -file $reports/cts_timing.txt {report_tns -digits 1}
tee -quiet -append -file $reports/cts_timing.txt {report_clock_skew -digits 1}
tee -quiet -append -file $reports/cts_timing.txt {report_clock_min_period}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
