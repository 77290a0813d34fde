# ------------------------------------------------------------------
# seq_slvt.tcl   SLVT views of the sequential cells
# ------------------------------------------------------------------
#
# Flops, latches and clock gates are mapped and placed in LVT, and the
# stages up to detailed routing load only their LVT views
# (flow/platform.tcl). The timing ECO (flow/eco.tcl) swaps the registers
# and gate copies at the ends of failing paths to SLVT, so it and every
# script that times the final database source this file after
# flow/platform.tcl and call hfe_read_seq_slvt after hfe_read_libs.

proc hfe_read_seq_slvt {} {
    global lib_dir
    foreach corner $::hfe_corners {
        set tag [dict get {slow SS fast FF typical TT} $corner]
        set lib $lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
        if {[llength $::hfe_corners] > 1} {
            read_liberty -corner $corner $lib
        } else {
            read_liberty $lib
        }
    }
}
