# ==================================================================
# check_clock_tree_bad.tcl   Late flop clock in a copy of the database
# ==================================================================

# Four BUFx2 cells are put in series ahead of the clock pin of the
# first flop of the header unit (clk), which makes that flop's clock late by far more than
# the skew target. check_clock_tree.tcl must fail on the copy.

read_db $::env(CHECK_ODB)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flop NULL
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_header.* [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    puts "no clk flop found"
    exit 1
}

set pin  [$flop findITerm CLK]
set net  [$pin getNet]
set location [$flop getLocation]
$pin disconnect
for {set index 0} {$index < 4} {incr index} {
    set buffer [odb::dbInst_create $block $master "late_clock_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "late_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}
$pin connect $net
puts "late clock: [$flop getName] behind four buffers"
write_db $::env(BAD_ODB)
