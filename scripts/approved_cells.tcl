#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# approved_cells.tcl   approved cell list from the ASAP7 views
# ------------------------------------------------------------------

proc fail {message} {
    puts stderr "approved_cells: ERROR: $message"
    exit 1
}

# ==================================================================
# Arguments
# ==================================================================

if {![info exists env(FLOW_HOME)]} {
    set env(FLOW_HOME) /opt/orfs/flow
}
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set out_dir  build/cells

foreach {option value} $argv {
    switch -- $option {
        -libdir { set lib_dir $value }
        -lefdir { set lef_dir $value }
        -out    { set out_dir $value }
        default { fail "unknown option $option" }
    }
}

set flavours {LVT RVT SLVT SRAM}
set families {AO INVBUF OA SEQ SIMPLE}
set suffix_of {LVT L RVT R SLVT SL SRAM SRAM}

# ==================================================================
# Input files
# ==================================================================

set lib_files {}
foreach flavour $flavours {
    foreach family $families {
        set pattern asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*
        set found [glob -nocomplain -directory $lib_dir $pattern]
        if {[llength $found] != 1} {
            fail "expected one Liberty file $lib_dir/$pattern, found [llength $found]"
        }
        lappend lib_files [list $flavour [lindex $found 0]]
    }
}

set lef_files {}
foreach flavour $flavours {
    set pattern asap7sc7p5t_28_[dict get $suffix_of $flavour]_1x_*.lef
    set found [glob -nocomplain -directory $lef_dir $pattern]
    if {[llength $found] != 1} {
        fail "expected one LEF file $lef_dir/$pattern, found [llength $found]"
    }
    lappend lef_files [list $flavour [lindex $found 0]]
}

proc read_text {path} {
    if {[catch {
        set channel [open $path rb]
        if {[string match *.gz $path]} {
            zlib push gunzip $channel
        }
        fconfigure $channel -translation auto
        set text [read $channel]
        close $channel
    } message]} {
        fail "cannot read $path: $message"
    }
    return $text
}

# ==================================================================
# Liberty function parser
# ==================================================================
#
# Grammar: or = xor {(+ | '|') xor}, xor = and {^ and},
# and = unary {(* | & | juxtaposition) unary}, unary = ! unary | primary {'},
# primary = name | 0 | 1 | ( or ).  The result is a truth table held as an
# integer bit mask over the 2^n input combinations.

proc tokenize {text} {
    set tokens {}
    set position 0
    set length [string length $text]
    while {$position < $length} {
        set char [string index $text $position]
        if {[string is space $char]} {
            incr position
        } elseif {[string first $char "!'*&+|^()"] >= 0} {
            lappend tokens $char
            incr position
        } elseif {[regexp {\A[A-Za-z_][A-Za-z0-9_\[\]\.]*|\A[01]} \
                       [string range $text $position end] word]} {
            lappend tokens $word
            incr position [string length $word]
        } else {
            error "unexpected character '$char'"
        }
    }
    return $tokens
}

proc parse_or {} {
    set value [parse_xor]
    while {[peek] in {+ |}} {
        next_token
        set value [expr {$value | [parse_xor]}]
    }
    return $value
}

proc parse_xor {} {
    set value [parse_and]
    while {[peek] eq "^"} {
        next_token
        set value [expr {$value ^ [parse_and]}]
    }
    return $value
}

proc parse_and {} {
    set value [parse_unary]
    while 1 {
        set token [peek]
        if {$token in {* &}} {
            next_token
        } elseif {$token eq "" || $token in {+ | ^ ) '}} {
            break
        }
        set value [expr {$value & [parse_unary]}]
    }
    return $value
}

proc parse_unary {} {
    if {[peek] eq "!"} {
        next_token
        return [expr {$::full & ~[parse_unary]}]
    }
    set value [parse_primary]
    while {[peek] eq "'"} {
        next_token
        set value [expr {$::full & ~$value}]
    }
    return $value
}

proc parse_primary {} {
    set token [next_token]
    if {$token eq "("} {
        set value [parse_or]
        if {[next_token] ne ")"} {
            error "missing )"
        }
        return $value
    }
    if {$token eq "0"} {
        return 0
    }
    if {$token eq "1"} {
        return $::full
    }
    if {[dict exists $::masks $token]} {
        return [dict get $::masks $token]
    }
    if {$token eq ""} {
        error "unexpected end"
    }
    error "unknown name '$token'"
}

proc peek {} {
    return [lindex $::tokens $::token_index]
}

proc next_token {} {
    set token [lindex $::tokens $::token_index]
    incr ::token_index
    return $token
}

# Truth table of a function over the given variable names.
proc truth_table {function names} {
    set ::masks {}
    set count [llength $names]
    set size [expr {1 << $count}]
    set ::full [expr {(1 << $size) - 1}]
    for {set bit 0} {$bit < $count} {incr bit} {
        set mask 0
        for {set point 0} {$point < $size} {incr point} {
            if {($point >> $bit) & 1} {
                set mask [expr {$mask | (1 << $point)}]
            }
        }
        dict set ::masks [lindex $names $bit] $mask
    }
    set ::tokens [tokenize $function]
    set ::token_index 0
    set value [parse_or]
    if {$::token_index != [llength $::tokens]} {
        error "text left after position $::token_index"
    }
    return $value
}

# ==================================================================
# AND-OR structure
# ==================================================================

# Minimal true points of a positive function, as lists of variable indices.
proc minimal_points {table count} {
    set size [expr {1 << $count}]
    set points {}
    for {set point 0} {$point < $size} {incr point} {
        if {!(($table >> $point) & 1)} {
            continue
        }
        set minimal 1
        for {set bit 0} {$bit < $count} {incr bit} {
            if {(($point >> $bit) & 1) && (($table >> ($point & ~(1 << $bit))) & 1)} {
                set minimal 0
                break
            }
        }
        if {$minimal} {
            set product {}
            for {set bit 0} {$bit < $count} {incr bit} {
                if {($point >> $bit) & 1} {
                    lappend product $bit
                }
            }
            lappend points $product
        }
    }
    return $points
}

# Minimal sets of variables that meet every product.
proc transversals {products} {
    set variables [lsort -unique -integer [concat {*}$products]]
    set count [llength $variables]
    set found {}
    for {set choice 1} {$choice < (1 << $count)} {incr choice} {
        set chosen {}
        for {set bit 0} {$bit < $count} {incr bit} {
            if {($choice >> $bit) & 1} {
                lappend chosen [lindex $variables $bit]
            }
        }
        set hits_all 1
        foreach product $products {
            set hit 0
            foreach variable $product {
                if {$variable in $chosen} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                set hits_all 0
                break
            }
        }
        if {!$hits_all} {
            continue
        }
        set minimal 1
        foreach earlier $found {
            set subset 1
            foreach variable $earlier {
                if {$variable ni $chosen} {
                    set subset 0
                    break
                }
            }
            if {$subset} {
                set minimal 0
                break
            }
        }
        if {$minimal} {
            lappend found $chosen
        }
    }
    return $found
}

# Split sets into groups that share variables.
proc components {sets} {
    set groups {}
    foreach item $sets {
        set merged [list $item]
        set rest {}
        foreach group $groups {
            set shared 0
            foreach member $group {
                foreach variable $member {
                    if {$variable in $item} {
                        set shared 1
                        break
                    }
                }
                if {$shared} {
                    break
                }
            }
            if {$shared} {
                set merged [concat $merged $group]
            } else {
                lappend rest $group
            }
        }
        set groups [concat $rest [list $merged]]
    }
    return $groups
}

# Read-once tree {AND|OR|LEAF children} of a positive function given by its
# minimal products, or {} where the function has no read-once form.
proc factor {products} {
    if {[llength $products] == 1} {
        set product [lindex $products 0]
        if {[llength $product] == 1} {
            return [list LEAF $product]
        }
        set leaves {}
        foreach variable $product {
            lappend leaves [list LEAF $variable]
        }
        return [list AND $leaves]
    }
    set parts [components $products]
    if {[llength $parts] > 1} {
        set children {}
        foreach part $parts {
            set child [factor $part]
            if {$child eq ""} {
                return {}
            }
            lappend children $child
        }
        return [list OR $children]
    }
    set parts [components [transversals $products]]
    if {[llength $parts] == 1} {
        return {}
    }
    set children {}
    foreach part $parts {
        set child [factor [transversals $part]]
        if {$child eq ""} {
            return {}
        }
        lappend children $child
    }
    return [list AND $children]
}

# Largest number of inputs that one AND or OR node takes directly.
proc largest_group {tree kinds_name} {
    upvar $kinds_name kinds
    lassign $tree kind children
    if {$kind eq "LEAF"} {
        return 0
    }
    dict set kinds $kind 1
    set leaves 0
    set largest 0
    foreach child $children {
        if {[lindex $child 0] eq "LEAF"} {
            incr leaves
        } else {
            set inner [largest_group $child kinds]
            if {$inner > $largest} {
                set largest $inner
            }
        }
    }
    return [expr {max($leaves, $largest)}]
}

# Group size of an AOI or OAI function, or 0 for any other function.
proc aoi_group {function inputs} {
    set count [llength $inputs]
    set table [truth_table $function $inputs]
    set size [expr {1 << $count}]
    for {set bit 0} {$bit < $count} {incr bit} {
        set mask [dict get $::masks [lindex $inputs $bit]]
        set high [expr {($table & $mask) >> (1 << $bit)}]
        set low  [expr {$table & ~$mask & $::full}]
        if {$high & ~$low} {
            return 0
        }
    }
    set positive [expr {$::full & ~$table}]
    if {$positive == 0 || $positive == $::full} {
        return 0
    }
    set tree [factor [minimal_points $positive $count]]
    if {$tree eq ""} {
        return 0
    }
    set kinds {}
    set largest [largest_group $tree kinds]
    if {[dict size $kinds] < 2} {
        return 0
    }
    return $largest
}

# ==================================================================
# Liberty
# ==================================================================

set cells {}
set keywords {cell|pin|direction|function|ff|latch|statetable|clear|preset|clocked_on|next_state|clock_gating_integrated_cell|bus|bundle}

foreach entry $lib_files {
    lassign $entry flavour path
    set text [read_text $path]
    set opened [regexp -all {\{} $text]
    set closed [regexp -all {\}} $text]
    if {$opened == 0 || $opened != $closed} {
        fail "$path is incomplete: $opened groups opened, $closed closed"
    }
    set cell ""
    set pin ""
    foreach line [regexp -all -inline -line "^\\s*(?:$keywords)\\s*\[(:\].*$" $text] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
            set pin ""
            if {[dict exists $cells $cell]} {
                fail "$path: cell $cell is defined twice"
            }
            dict set cells $cell [dict create flavour $flavour file $path \
                inputs {} outputs {} functions {} sequential "" clear 0 clocked_on "" icg 0]
            continue
        }
        if {$cell eq ""} {
            continue
        }
        if {[regexp {^\s*(bus|bundle)\s*\(} $line]} {
            fail "$path: cell $cell has a bus or bundle, which this script does not read"
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
            if {$direction eq "input"} {
                dict with cells $cell { lappend inputs $pin }
            } elseif {$direction eq "output"} {
                dict with cells $cell { lappend outputs $pin }
            }
        } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && $pin ne ""} {
            dict with cells $cell { dict set functions $pin $function }
        } elseif {[regexp {^\s*function\s*:} $line]} {
            fail "$path: cell $cell pin $pin: cannot read function: [string trim $line]"
        } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line -> kind]} {
            dict set cells $cell sequential $kind
        } elseif {[regexp {^\s*(clear|preset)\s*:} $line]} {
            dict set cells $cell clear 1
        } elseif {[regexp {^\s*clocked_on\s*:\s*"([^"]*)"} $line -> clock]} {
            dict set cells $cell clocked_on $clock
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell icg 1
        }
    }
}

# ==================================================================
# LEF
# ==================================================================

set physical {}
set layouts {}
foreach entry $lef_files {
    lassign $entry flavour path
    set text [read_text $path]
    if {![regexp {END LIBRARY} $text]} {
        fail "$path is incomplete: no END LIBRARY"
    }
    foreach {-> name class} [regexp -all -inline {MACRO\s+(\S+)\s+CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;} $text] {
        dict set layouts $name $class
        if {$class in {"CORE SPACER" "CORE WELLTAP"} && ![dict exists $cells $name]} {
            dict set physical $name $flavour
        }
    }
}
if {[dict size $layouts] == 0} {
    fail "no MACRO found in the LEF files"
}

# ==================================================================
# Rules
# ==================================================================

proc base_name {cell} {
    regsub {_ASAP7_75t_[A-Z]+$} $cell {} base
    return $base
}

proc fractional {cell} {
    return [regexp {x\d*p\d+[A-Za-z]*$} [base_name $cell]]
}

proc drive {cell} {
    if {[regexp {x(\d+)([A-Za-z]*)$} [base_name $cell] -> number tail]} {
        return [list $number $tail]
    }
    return {0 {}}
}

# Scan flops by edge, drive and outputs, to find each flop's scan twin.
set scan_twins {}
dict for {cell data} $cells {
    if {[dict get $data sequential] eq "ff" && "SE" in [dict get $data inputs] && "SI" in [dict get $data inputs]} {
        set key [list [dict get $data flavour] [dict get $data clocked_on] [lindex [drive $cell] 0] [lsort [dict get $data outputs]]]
        dict set scan_twins $key $cell
    }
}

set removed {}
set eco_only {}
set rule_names {
    flavour    "SRAM threshold flavour"
    drive      "drive strength not a whole number"
    aoi        "AOI or OAI with a group of three inputs"
    seq_vt     "sequential cell neither LVT nor SLVT"
    async      "flop with asynchronous set or reset"
    scan_twin  "flop without a scan twin"
    icg        "clock gate other than LVT or SLVT ICGx1 to ICGx4"
    layout     "no layout in the LEF"
}
set counts {}
foreach {rule text} $rule_names {
    dict set counts $rule 0
}

proc remove {cell rule} {
    dict lappend ::removed $cell $rule
    dict incr ::counts $rule
}

dict for {cell data} $cells {
    dict with data {}
    if {$flavour eq "SRAM"} {
        remove $cell flavour
    }
    if {[fractional $cell]} {
        remove $cell drive
    }
    if {![dict exists $layouts $cell]} {
        remove $cell layout
    }
    foreach output $outputs {
        if {![dict exists $functions $output]} {
            continue
        }
        set function [dict get $functions $output]
        if {$sequential ne ""} {
            if {[catch {tokenize $function} message]} {
                fail "$file: cell $cell pin $output: cannot parse function \"$function\": $message"
            }
            continue
        }
        if {[llength $inputs] > 10} {
            fail "$file: cell $cell has [llength $inputs] inputs, too many to tabulate"
        }
        if {[catch {aoi_group $function $inputs} group]} {
            fail "$file: cell $cell pin $output: cannot parse function \"$function\": $group"
        }
        if {$group >= 3} {
            remove $cell aoi
        }
    }
    # Sequential cells are mapped and placed in LVT; the ECO stage may
    # swap the registers and gate copies at the ends of failing paths to
    # SLVT (flow/eco.tcl). Those SLVT cells are approved but stay on the
    # flow's dont-use list, so synthesis and the repairs never pick them.
    if {$sequential ne "" && $flavour ni {LVT SLVT}} {
        remove $cell seq_vt
    }
    if {$sequential ne "" && $flavour eq "SLVT"} {
        lappend ::eco_only $cell
    }
    if {$clear} {
        remove $cell async
    }
    if {$sequential eq "ff" && !("SE" in $inputs && "SI" in $inputs)} {
        set key [list $flavour $clocked_on [lindex [drive $cell] 0] [lsort $outputs]]
        if {![dict exists $scan_twins $key]} {
            remove $cell scan_twin
        }
    }
    if {$icg} {
        lassign [drive $cell] number tail
        if {$flavour ni {LVT SLVT} || $number < 1 || $number > 4 || $tail ne "" || [fractional $cell]} {
            remove $cell icg
        }
    }
}

# Fillers are kept whatever their width; other physical cells follow the
# flavour and drive rules.
dict for {cell flavour} $physical {
    if {$flavour eq "SRAM"} {
        remove $cell flavour
    } elseif {[fractional $cell] && ![string match FILLER* $cell]} {
        remove $cell drive
    }
}

# ==================================================================
# Output
# ==================================================================

set all_cells [lsort -unique [concat [dict keys $cells] [dict keys $physical]]]
set approved {}
set dont_use {}
foreach cell $all_cells {
    if {[dict exists $removed $cell]} {
        lappend dont_use $cell
    } else {
        lappend approved $cell
        if {$cell in $eco_only} {
            lappend dont_use $cell
        }
    }
}

file mkdir $out_dir
foreach {name list} [list approved.txt $approved dont_use.txt $dont_use] {
    set channel [open $out_dir/$name.tmp w]
    puts -nonewline $channel [join $list \n]\n
    close $channel
    file rename -force $out_dir/$name.tmp $out_dir/$name
}
set channel [open $out_dir/removed.txt w]
foreach cell $dont_use {
    if {[dict exists $removed $cell]} {
        puts $channel [format "%-32s %s" $cell [join [dict get $removed $cell] ,]]
    }
}
close $channel

puts [format "%-44s %5d" "cells read (Liberty and physical LEF)" [llength $all_cells]]
foreach {rule text} $rule_names {
    puts [format "%-44s %5d" "removed: $text" [dict get $counts $rule]]
}
puts [format "%-44s %5d" "removed in all" [dict size $removed]]
puts [format "%-44s %5d" "approved for the ECO stage only (dont-use)" [expr {[llength $dont_use] - [dict size $removed]}]]
puts [format "%-44s %5d" "approved" [llength $approved]]
foreach flavour {L R SL} {
    set number [llength [lsearch -all -glob $approved *_ASAP7_75t_$flavour]]
    puts [format "%-44s %5d" "approved, flavour $flavour" $number]
}
