# ==================================================================
# func_eco_cones.tcl   Fan-in cones of changed registers
# ==================================================================
#
# Reads the synthesized netlist of the changed RTL and writes, for the
# registers that FUNC_ECO_REGS names and the macro pins that
# FUNC_ECO_PINS names (INSTANCE/PIN), their fan-in cones down to
# registers, clock gates, macros and ports. Each line of the output is a
# Tcl list: "cell INST MASTER", "pin INST PIN NET" for a cone cell's
# pin, "target REG PIN NET" for a changed register's input, and
# "source NET KIND NAME PIN" for a cone input (KIND reg or port).
#
# Not part of the build or CI: flow/func_eco.tcl runs it, at commit
# 1fe6715 (see there).

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set netlist  [expr {[info exists ::env(FUNC_ECO_NETLIST)] ? $::env(FUNC_ECO_NETLIST) : "$build/synth/hfe.v"}]
set out_file $::env(FUNC_ECO_CONES)
set patterns $::env(FUNC_ECO_REGS)
set pin_patterns [expr {[info exists ::env(FUNC_ECO_PINS)] ? $::env(FUNC_ECO_PINS) : ""}]

set ::hfe_corners {slow}
source flow/platform.tcl
hfe_read_lefs
read_verilog $netlist
link_design hfe

set block [ord::get_db_block]

proc cone_stop {inst} {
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# ==================================================================
# Changed registers
# ==================================================================

set targets {}
foreach inst [$block getInsts] {
    if {![cone_stop $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend targets $inst
            break
        }
    }
}
if {[llength $targets] == 0} {
    error "no register matches FUNC_ECO_REGS ($patterns)"
}

set target_pins {}
foreach pattern $pin_patterns {
    set inst_pattern [file dirname $pattern]
    set pin_name [file tail $pattern]
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $inst_pattern [$inst getName]]} {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "[$inst getName] has no pin $pin_name"
            }
            lappend target_pins $iterm
            incr found
        }
    }
    if {$found == 0} {
        error "no instance matches $inst_pattern of FUNC_ECO_PINS"
    }
}

# ==================================================================
# Cone walk
# ==================================================================

set lines {}
set pending {}
foreach inst $targets {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getIoType] ne "INPUT" || $name ni {D}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$name is unconnected"
        }
        lappend lines [list target [$inst getName] $name [$net getName]]
        lappend pending $net
    }
}
foreach iterm $target_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    lappend lines [list target [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    lappend pending $net
}

array set seen_net {}
array set seen_inst {}
set cells 0
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [$net getName]
    if {[info exists seen_net($net_name)]} {
        continue
    }
    set seen_net($net_name) 1

    set driver [net_driver $net]
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "net $net_name in the cone has no driver"
        }
        lappend lines [list source $net_name port [[lindex $bterms 0] getName] ""]
        continue
    }
    set inst [$driver getInst]
    if {[cone_stop $inst]} {
        lappend lines [list source $net_name reg [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    if {[info exists seen_inst([$inst getName])]} {
        continue
    }
    set seen_inst([$inst getName]) 1
    incr cells
    lappend lines [list cell [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} {
            continue
        }
        lappend lines [list pin [$inst getName] [[$iterm getMTerm] getName] [$pin_net getName]]
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pending $pin_net
        }
    }
}

set channel [open $out_file w]
foreach line $lines {
    puts $channel $line
}
close $channel
puts "Cones of [llength $targets] registers and [llength $target_pins] pins: $cells cells, [array size seen_net] nets"
