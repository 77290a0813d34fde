# ==================================================================
# views.tcl   Netlists and abstract LEF of the final database
# ==================================================================

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build/pnr/6_final.odb"}]
set views    [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set work     [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$build/views_work"}]
file mkdir $views $work

read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ==================================================================
# Netlists
# ==================================================================

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

set physical_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr physical_count
    }
}
puts "Instances: [llength [$block getInsts]], of which $physical_count physical-only"

write_verilog -remove_cells $physical $views/hfe.v
write_verilog -include_pwr_gnd $views/hfe_pg.v

# ==================================================================
# Reserved M7 tracks
# ==================================================================

# Every third track of the M7 grid, from its origin
set m7   [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "no single M7 track pattern in $database"
}
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set reserved_step [expr {3 * $track_step}]
set m7_width      [$m7 getWidth]

# The floorplan covers each reserved track with an obstruction of one
# wire width so that the block's router leaves it free. They are deleted
# here, in this session only, because the top level routes on the tracks.
set reserved_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7 || [$box getDX] > $m7_width} {
        continue
    }
    set k [expr {int(ceil(double([$box xMin] - $track_origin) / $reserved_step))}]
    if {$track_origin + $k * $reserved_step <= [$box xMax]} {
        lappend reserved_obstructions $obstruction
    }
}
foreach obstruction $reserved_obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "Reserved M7 track obstructions deleted for the abstract: [llength $reserved_obstructions]"

# ==================================================================
# Abstract
# ==================================================================

# Every layer but M7 is obstructed over the whole face, as usual for a
# block. The same form on M7, or the merge of nearby shapes in the
# bloated form, would also cover the reserved tracks, so the M7
# obstructions come from an unbloated abstract instead, which holds the
# block's own M7 metal exactly.
set occupied_lef $work/hfe_occupied.lef
set exact_lef    $work/hfe_exact.lef
write_abstract_lef -bloat_occupied_layers $occupied_lef
write_abstract_lef -bloat_factor 0 $exact_lef

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    return $lines
}

# Obstruction shapes of one layer from the OBS section of an abstract
proc obstruction_shapes {file layer_name} {
    set shapes {}
    set in_obs 0
    set layer ""
    foreach line [read_lines $file] {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obs 1
            continue
        }
        if {!$in_obs} {
            continue
        }
        if {$words eq "END"} {
            set in_obs 0
        } elseif {[regexp {^LAYER\s+(\S+)} $words -> name]} {
            set layer $name
        } elseif {$layer eq $layer_name} {
            lappend shapes $line
        }
    }
    return $shapes
}

set m7_shapes [obstruction_shapes $exact_lef M7]

# Occupied abstract with its M7 obstruction replaced
set lines {}
set in_obs 0
set layer ""
set replaced 0
foreach line [read_lines $occupied_lef] {
    set words [string trim $line]
    if {$words eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER\s+(\S+)} $words -> layer] && $layer eq "M7"} {
        if {[llength $m7_shapes] > 0} {
            lappend lines $line {*}$m7_shapes
        }
        incr replaced
        continue
    } elseif {$in_obs && $layer eq "M7"} {
        continue
    }
    lappend lines $line
}
if {$replaced != 1 && [llength $m7_shapes] > 0} {
    error "the occupied abstract has $replaced M7 obstruction layers, expected one"
}

set channel [open $views/hfe.lef w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $exact_lef

puts "Abstract: [llength $m7_shapes] M7 obstruction rectangles, [file size $views/hfe.lef] bytes"
