# ==================================================================
# check_handoff_bad.tcl   Faulty copies of the final database
# ==================================================================
#
# FAULT=cell: one INVx1 swapped for INVxp67, whose fractional drive is
#             off the approved list.
# FAULT=wire: a signal net routed on reserved M7 track 500
#             (x = 0.016 + 500 * 0.192 um).

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/pnr/6_final.odb"}]
set out_dir  $::env(BAD_DIR)
set fault    $::env(FAULT)
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]

switch $fault {
    cell {
        set from [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
        set to   [[ord::get_db] findMaster INVxp67_ASAP7_75t_R]
        if {$from eq "NULL" || $to eq "NULL"} {
            error "INVx1_ASAP7_75t_R or INVxp67_ASAP7_75t_R is missing from $database"
        }
        set swapped ""
        foreach inst [$block getInsts] {
            if {[$inst getMaster] eq $from} {
                $inst swapMaster $to
                set swapped [$inst getName]
                break
            }
        }
        if {$swapped eq ""} {
            error "no INVx1_ASAP7_75t_R instance in $database"
        }
        puts "check_handoff_bad: $swapped is now INVxp67_ASAP7_75t_R"
    }
    wire {
        set m7  [[ord::get_db_tech] findLayer M7]
        set net [odb::dbNet_create $block handoff_fault_m7]
        set x   [ord::microns_to_dbu [expr {0.016 + 500 * 0.192}]]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $m7 ROUTED
        $encoder addPoint $x [ord::microns_to_dbu 100.0]
        $encoder addPoint $x [ord::microns_to_dbu 110.0]
        $encoder end
        puts "check_handoff_bad: [$net getName] routed on M7 at x = [ord::dbu_to_microns $x] um"
    }
    default {
        error "unknown FAULT $fault"
    }
}

write_db $out_dir/$fault.odb
