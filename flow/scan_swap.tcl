# ==================================================================
# scan_swap.tcl   Swap functional flops to SDFH scan flops
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_dir  [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "$build/pnr"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

source flow/platform.tcl
read_db $out_dir/2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ==================================================================
# Flops kept out of scan
# ==================================================================

# Reset synchronizers stay plain flops, and so does the first stage of
# every two-flop synchronizer (hfe_sync), so that no scan mux sits in
# front of a crossing and no chain ends on a first stage.
#
# Only a synchronizer's first stage keeps its instance name in the
# netlist. Synthesis names the later stages after the top-level nets
# they drive (core_rst_pre_n, core_rst_n and so on), so those are found
# as the flops that take the previous stage through inverters or
# buffers only.
#   First stage                        stages in all
set sync_chains {
    u_core_reset.*first_stage*         3
    u_ring_reset.*first_stage*         3
    u_*_reset_to_*.first_stage*        2
    *.first_stage*                     1
}

proc is_flop {inst} {
    return [regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]]
}

# Flops whose D pin the output of inst reaches through inverters and
# buffers only
proc next_stages {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                set load_inst [$load getInst]
                if {![$load isInputSignal] || $load_inst eq $inst} {
                    continue
                }
                if {[is_flop $load_inst] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $load_inst
                } elseif {[regexp {^(INV|BUF)x} [[$load_inst getMaster] getName]]} {
                    lappend found {*}[next_stages $load_inst]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set keep [dict create]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    foreach {pattern stages} $sync_chains {
        if {[string match $pattern [$inst getName]]} {
            set stage $inst
            dict set keep [$stage getName] 1
            for {set count 1} {$count < $stages} {incr count} {
                set next [next_stages $stage]
                if {[llength $next] != 1} {
                    error "[$stage getName]: [llength $next] flops take its output, expected one"
                }
                set stage [lindex $next 0]
                dict set keep [$stage getName] 1
            }
            break
        }
    }
}

proc kept {name} {
    return [dict exists $::keep $name]
}

# ==================================================================
# Swap
# ==================================================================

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    error "port scan_en has no net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# Scan inputs are tied low until the chains are stitched by location.
# One tie cell serves up to 16 bits of one register, or single-bit
# registers of one module, which are usually placed together, so that
# no tie net spans the whole die. Register names lose the cell type
# suffix that synthesis appends ($_DFF_P_ and the like) and the bit.
set tie_group_size 16
set tie_count      0
set tie_nets       [dict create]

proc tie_net_for {register} {
    global block tie_master tie_nets tie_group_size tie_count
    if {[dict exists $tie_nets $register]} {
        lassign [dict get $tie_nets $register] net loads
        if {$loads < $tie_group_size} {
            dict set tie_nets $register [list $net [expr {$loads + 1}]]
            return $net
        }
    }
    set net [odb::dbNet_create $block "scan_si_tie_$tie_count"]
    set tie [odb::dbInst_create $block $tie_master "scan_si_tie_cell_$tie_count"]
    [$tie findITerm L] connect $net
    incr tie_count
    dict set tie_nets $register [list $net 1]
    return $net
}

set swapped  0
set excluded {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_} $master_name -> drive]} {
        continue
    }
    set name [$inst getName]
    if {[kept $name]} {
        lappend excluded $name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_L for $name"
    }

    # The scan flop has two more pins, so swapMaster refuses it: a new
    # instance takes over the connections and the name.
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_en
    regsub {\$_[A-Z0-9_]+$} $name {} register
    if {![regsub {\\?\[[0-9]+\\?\]$} $register {} register]} {
        regsub {\.[^.]*$} $register {} register
    }
    [$scan_flop findITerm SI] connect [tie_net_for $register]
    incr swapped
}

global_connect

# ==================================================================
# Reports
# ==================================================================

set channel [open $out_dir/reports/scan_swap.txt w]
puts $channel "swapped to SDFH  $swapped"
puts $channel "tie cells        $tie_count"
puts $channel "kept plain       [llength $excluded]"
foreach name [lsort $excluded] {
    puts $channel "  $name"
}
close $channel
puts "Scan swap: $swapped flops to SDFH, [llength $excluded] kept plain"

write_db $out_dir/3_1_scan_swap.odb
