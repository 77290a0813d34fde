# ------------------------------------------------------------------
# platform.tcl   ASAP7 libraries, LEFs, corners and RC settings
# ------------------------------------------------------------------
#
# Sourced by every OpenROAD stage.  A stage that times both corners sets
# hfe_corners to {slow fast} before sourcing this file.

suppress_message STA 1212

if {![info exists ::hfe_corners]} {
    set ::hfe_corners {slow}
}
if {![info exists ::hfe_build]} {
    set ::hfe_build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ==================================================================
# Liberty
# ==================================================================

# Logic in LVT, RVT and SLVT; flops, latches and clock gates in LVT only.
proc hfe_corner_libs {tag} {
    global lib_dir
    set libs {}
    foreach flavour {LVT RVT SLVT} {
        lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    return $libs
}

# The macros have a typical view only, used at every corner.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
}

set slow_libs    [concat [hfe_corner_libs SS] $macro_libs]
set fast_libs    [concat [hfe_corner_libs FF] $macro_libs]
set typical_libs [concat [hfe_corner_libs TT] $macro_libs]

# ==================================================================
# LEF
# ==================================================================

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
}

proc hfe_read_lefs {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# ==================================================================
# Corners and design settings
# ==================================================================

proc hfe_read_libs {} {
    global slow_libs fast_libs typical_libs
    if {[llength $::hfe_corners] > 1} {
        define_corners {*}$::hfe_corners
    }
    foreach corner $::hfe_corners {
        set libs [set ${corner}_libs]
        foreach lib $libs {
            if {[llength $::hfe_corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Settings that need a linked design (after link_design or read_db):
# approved cells only, the macro derate and the parasitics estimate.  The
# mode SDC sets the macro derate again.
proc hfe_design_settings {} {
    global macro_masters
    set dont_use_file $::hfe_build/cells/dont_use.txt
    if {![file exists $dont_use_file]} {
        error "missing $dont_use_file (make cells)"
    }
    set channel [open $dont_use_file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set_dont_use [get_lib_cells -quiet $names]

    # Typical-only macro views carry a 10% derate at every corner.
    foreach master $macro_masters {
        set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
        set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$master]
    }

    hfe_set_rc
}

# ==================================================================
# Parasitics estimate
# ==================================================================

# Layer values of the platform's correlation set.  Clock wires take the M5
# values in place of the platform's clock estimate, which is about 2.7 times
# the M5 resistance.  M8 and M9 get the extraction rules' resistance, which
# the platform leaves out, for the power-grid analysis.
proc hfe_set_rc {} {
    set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.0e-10
    set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.84542e-01
    set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.53955e-01
    set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.89434e-01
    set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.71593e-01
    set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.76146e-01
    set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01
    set_layer_rc -layer M8 -resistance 8.4e-03
    set_layer_rc -layer M9 -resistance 8.9e-03

    set_layer_rc -via V1 -resistance 1.72e-02
    set_layer_rc -via V2 -resistance 1.72e-02
    set_layer_rc -via V3 -resistance 1.72e-02
    set_layer_rc -via V4 -resistance 1.18e-02
    set_layer_rc -via V5 -resistance 1.18e-02
    set_layer_rc -via V6 -resistance 8.20e-03
    set_layer_rc -via V7 -resistance 8.20e-03
    set_layer_rc -via V8 -resistance 6.30e-03

    set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
    set_wire_rc -clock  -resistance 1.93005e-02 -capacitance 1.71593e-01
}
