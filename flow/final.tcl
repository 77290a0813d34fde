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
read_db $out_dir/5_2_route.odb

# ==================================================================
# Filler cells
# ==================================================================

# Gaps take fillers of the flavour of their row neighbours' majority,
# RVT; the filler has no transistors, so the flavour only sets the layer
# set of the cell.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose -report_file_name $reports/final_check.txt

# ==================================================================
# Outputs
# ==================================================================

write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v
