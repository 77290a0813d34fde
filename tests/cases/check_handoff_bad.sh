#!/usr/bin/env bash
# ==================================================================
# check_handoff_bad.sh   Hand-off check on faulty copies
# ==================================================================
# Usage: tests/cases/check_handoff_bad.sh DATABASE ABSTRACT NETLIST WORK [THREADS]
# Builds a database with an unapproved cell, a database with a signal
# wire on a reserved M7 track and an abstract with an obstruction on a
# reserved M7 track. scripts/check_handoff.sh must fail on each with
# the matching line.
set -euo pipefail

odb=$1
lef=$2
netlist=$3
work=$4
threads=${5:-4}
openroad="openroad -no_splash -no_init -exit -threads $threads"
mkdir -p "$work"

for fault in cell wire; do
    FAULT=$fault CHECK_ODB=$odb BAD_DIR=$work $openroad tests/cases/check_handoff_bad.tcl \
        > "$work/make_$fault.log" 2>&1 || { tail -n 5 "$work/make_$fault.log"; exit 1; }
    # check_floorplan.tcl reads the M7 patches from the DEF beside the
    # database, which the faults leave unchanged.
    ln -sf "$(realpath "${odb%.odb}.def")" "$work/$fault.def"
done
FAULT=track CHECK_ODB=$odb CHECK_LEF=$lef BAD_DIR=$work $openroad tests/cases/check_abstract_bad.tcl \
    > "$work/make_track.log" 2>&1 || { tail -n 5 "$work/make_track.log"; exit 1; }

# Fault, database, abstract and the line that must report it
cases=(
    "cell  $work/cell.odb  $lef             not approved: INVxp67_ASAP7_75t_R"
    "wire  $work/wire.odb  $lef             FAIL  no signal shape on a reserved M7 track"
    "track $odb            $work/track.lef  FAIL  no M7 obstruction on a reserved M7 track"
)
for entry in "${cases[@]}"; do
    read -r fault database abstract expected <<<"$entry"
    if bash scripts/check_handoff.sh "$database" "$abstract" "$netlist" "$work/$fault" "$threads" \
            > "$work/$fault.txt" 2>&1; then
        echo "check_handoff passed the faulty $fault case"
        exit 1
    fi
    grep -F "$expected" "$work/$fault.txt" || { echo "check_handoff failed the $fault case without: $expected"; exit 1; }
    grep -E "^check_handoff: FAIL" "$work/$fault.txt"
done
echo "check_handoff_bad: every faulty case failed"
