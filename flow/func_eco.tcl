# ==================================================================
# func_eco.tcl   Functional ECO on a global-route database
# ==================================================================
#
# Carries an RTL change into a database that was laid out from the
# netlist before it. The changed registers' fan-in cones are taken from
# the new synthesized netlist (flow/func_eco_cones.tcl) and built beside
# the old logic, the registers' data pins move to the new cones, and the
# old gates that then drive nothing are removed. Register names are the
# same in both netlists, so the cones meet the layout at register pins.
# The new cells are placed at the centre of their connections and
# legalized, the block is routed globally again, and hold is repaired.
# Signoff's equivalence check then compares the final netlist with the
# new synthesized one.
#
# Not part of the build or CI: no make target runs this script or
# flow/func_eco_cones.tcl. They run at commit 1fe6715, whose flow/pnr.mk
# has the stage (make func-eco FUNC_ECO_BASE=DB, and make route or make
# signoff route from its database); there they carried the drain pick of
# commit 0476fb6 into run r28's global-route database (run r29). The
# layout of record of that RTL is laid out from synthesis instead.

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set base_odb $::env(FUNC_ECO_BASE)
set regs     $::env(FUNC_ECO_REGS)
set eco_pins [expr {[info exists ::env(FUNC_ECO_PINS)] ? $::env(FUNC_ECO_PINS) : ""}]
set_thread_count $threads
file mkdir $reports

set ::hfe_corners {slow fast}
source flow/platform.tcl
source flow/cell_count.tcl
source flow/clock_gates.tcl
hfe_read_libs
read_db $base_odb
hfe_design_settings
set ::clock_tree_built 1
read_sdc constraints/hfe_func.sdc

set block [ord::get_db_block]

# ==================================================================
# Cones of the new netlist
# ==================================================================

# The netlist is read in a session of its own, since one session holds
# one design.
set cone_file $out_dir/5_1_func_eco_cones.txt
file delete $cone_file
if {[catch {exec env FUNC_ECO_CONES=$cone_file FUNC_ECO_REGS=$regs FUNC_ECO_PINS=$eco_pins \
        openroad -no_splash -no_init -exit -threads $threads flow/func_eco_cones.tcl \
        > $reports/func_eco_cones.log 2>@1} message]} {
    error "the cone session failed ($message, log $reports/func_eco_cones.log)"
}

set cells   {}
set pins    {}
set targets {}
array set source_net {}
set channel [open $cone_file]
while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
        cell   { lappend cells [lrange $line 1 2] }
        pin    { lappend pins [lrange $line 1 3] }
        target { lappend targets [lrange $line 1 3] }
        source { set source_net([lindex $line 1]) [lrange $line 2 4] }
        default { error "unread line in $cone_file: $line" }
    }
}
close $channel
puts "Cone file: [llength $cells] cells, [llength $targets] register inputs, [array size source_net] cone inputs"

# ==================================================================
# Cone inputs in the layout
# ==================================================================

array set layout_net {}
foreach name [array names source_net] {
    lassign $source_net($name) kind inst_name pin_name
    if {$kind ne "reg"} {
        error "cone input $name comes from $kind $inst_name, which this script does not join"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "cone input register $inst_name is not in the layout"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block feco_net_src_[array size layout_net]]
        $iterm connect $net
    }
    set layout_net($name) $net
}

# ==================================================================
# New cells and nets
# ==================================================================

set new_insts {}
array set new_inst {}
set index 0
foreach cell $cells {
    lassign $cell inst_name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for cone cell $inst_name"
    }
    set inst [odb::dbInst_create $block $master feco_$index]
    incr index
    set new_inst($inst_name) $inst
    lappend new_insts $inst
}

set net_index 0
foreach pin $pins {
    lassign $pin inst_name pin_name net_name
    if {![info exists layout_net($net_name)]} {
        set layout_net($net_name) [odb::dbNet_create $block feco_net_$net_index]
        incr net_index
    }
    set iterm [$new_inst($inst_name) findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "cone cell $inst_name has no pin $pin_name"
    }
    $iterm connect $layout_net($net_name)
}

# ==================================================================
# Register inputs to the new cones
# ==================================================================

set old_nets {}
foreach target $targets {
    lassign $target inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "changed instance $inst_name is not in the layout"
    }
    if {![info exists layout_net($net_name)]} {
        error "no layout net for $net_name at $inst_name/$pin_name"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $layout_net($net_name)
    if {$old ne "NULL"} {
        lappend old_nets $old
    }
}

# ==================================================================
# Old logic that drives nothing
# ==================================================================

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach pattern {DFF* SDF* ICG* DHL* DLL*} {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

set removed_insts 0
set removed_nets  0
set pending $old_nets
array set gone {}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists gone($net)] || [net_loads $net] > 0 || [$net isSpecial]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne ""} {
        if {[is_register $driver] || [$driver isDoNotTouch]} {
            continue
        }
        set outputs_free 1
        set inputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm getIoType] eq "OUTPUT"} {
                if {[net_loads $pin_net] > 0} {
                    set outputs_free 0
                }
            } else {
                lappend inputs $pin_net
            }
        }
        if {!$outputs_free} {
            continue
        }
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        incr removed_insts
        foreach output $outputs {
            set gone($output) 1
            odb::dbNet_destroy $output
            incr removed_nets
        }
        lappend pending {*}$inputs
    } elseif {[llength [$net getITerms]] == 0} {
        set gone($net) 1
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "Functional ECO: [llength $new_insts] cells added, $removed_insts cells and $removed_nets nets removed"

# ==================================================================
# Placement of the new cells
# ==================================================================

# Each new cell starts at the mean of its placed neighbours, over a few
# sweeps so that cells deep in a cone follow their inputs and outputs.
array set placed {}
for {set sweep 0} {$sweep < 12} {incr sweep} {
    foreach inst $new_insts {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[info exists placed($neighbour)] || [$neighbour isPlaced]} {
                    set box [$neighbour getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            set placed($inst) 1
        }
    }
}
foreach inst $new_insts {
    if {![info exists placed($inst)]} {
        error "new cell [$inst getName] has no placed neighbour"
    }
    $inst setPlacementStatus PLACED
}
global_connect

detailed_placement
check_placement -verbose -report_file_name $reports/func_eco_check.txt

# ==================================================================
# Global route and repair
# ==================================================================

set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
pin_access
global_route -congestion_iterations 100 \
    -congestion_report_file $reports/func_eco_congestion.rpt -verbose
estimate_parasitics -global_routing

file delete $reports/func_eco_timing.txt
proc eco_report {label} {
    global reports
    set line [format "%-12s setup %.1f ps, total %.1f ps, failing endpoints %d; hold %.2f ps, failing endpoints %d" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [sta::endpoint_violation_count max] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [sta::endpoint_violation_count min]]
    puts $line
    set channel [open $reports/func_eco_timing.txt a]
    puts $channel $line
    close $channel
}
eco_report routed

# New nets' slew and load
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]

# The new cones come from synthesis without wires, so their worst paths
# are repaired for a bounded number of iterations, with the clock tree
# and clock gates held as in the global-route stage.
set setup_iterations [expr {[info exists ::env(FUNC_ECO_SETUP_ITERATIONS)] ? $::env(FUNC_ECO_SETUP_ITERATIONS) : 40}]
set clock_cells {}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
        }
    }
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
hfe_hold_clock_gates
repair_timing -setup -repair_tns 0 -max_passes 10 -max_iterations $setup_iterations -verbose
hfe_release_clock_gates
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
eco_report setup

repair_timing -hold -hold_margin 10 -verbose
eco_report repaired

global_route -start_incremental
if {[catch {detailed_placement} message]} {
    puts "detailed_placement failed ($message), trying a wider window"
    detailed_placement -max_displacement {2000 400}
}
global_route -end_incremental -congestion_report_file $reports/func_eco_congestion_repair.rpt
global_connect
check_placement -verbose -report_file_name $reports/func_eco_check.txt
write_db $out_dir/5_1_func_eco.odb
hfe_count_cells func_eco $reports/func_eco_cells.txt

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -global_routing
eco_report final
set ::new_pins {}
foreach target $targets {
    lappend ::new_pins {*}[get_pins [string map {\\ {}} [lindex $target 0]]/[lindex $target 1]]
}
tee -quiet -file $reports/func_eco_paths.txt \
    {report_checks -path_delay max -to $::new_pins -group_path_count 10 -format end -digits 1}
tee -quiet -append -file $reports/func_eco_paths.txt \
    {report_checks -path_delay min -to $::new_pins -group_path_count 10 -format end -digits 1}
tee -quiet -append -file $reports/func_eco_paths.txt \
    {report_checks -path_delay max -to $::new_pins -digits 1}
