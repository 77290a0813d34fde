# ==================================================================
# final.tcl   Filler cells, final database, DEF and netlist
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set reports  $out_dir/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $reports

source flow/platform.tcl
hfe_read_libs
read_db $out_dir/5_3_eco.odb

# ==================================================================
# Filler cells
# ==================================================================

# The filler placer matches each gap's threshold implant to its
# neighbours, so it needs the fillers of all three flavours (with RVT
# fillers alone it stops at the first LVT gap, DPL-0050).
filler_placement {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
global_connect
check_placement -verbose -report_file_name $reports/final_check.txt

# ==================================================================
# Outputs
# ==================================================================

write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v

# ==================================================================
# Layout picture
# ==================================================================

# Rectangles by kind for scripts/layout_picture.py
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
set channel [open $reports/final_shapes.txt w]
proc put_box {kind box} {
    global channel
    puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
put_box die [$block getDieArea]
put_box core [$block getCoreArea]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[regexp {^(TAPCELL|FILLER)} $name]} {
        continue
    } elseif {[regexp {^(SDFH|DFFHQN)x} $name]} {
        set kind flop
    } else {
        set kind cell
    }
    put_box $kind [$inst getBBox]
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
