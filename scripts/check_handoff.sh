#!/usr/bin/env bash
# ==================================================================
# check_handoff.sh   Approved cells and free reserved M7 tracks
# ==================================================================
# Usage: scripts/check_handoff.sh DATABASE ABSTRACT NETLIST WORK [THREADS]
# Runs the project's cell, floorplan and abstract checks on the routed
# block and its views, and fails unless every cell is approved and no
# shape of the block lies on a reserved M7 track.
set -uo pipefail

odb=$1
lef=$2
netlist=$3
work=$4
threads=${5:-4}
openroad="openroad -no_splash -no_init -exit -threads $threads"
mkdir -p "$work"

failed=""
for file in "$odb" "$lef" "$netlist"; do
    if [ ! -f "$file" ]; then
        echo "check_handoff: FAIL: missing $file"
        exit 1
    fi
done

# ------------------------------------------------------------------
# Approved cells
# ------------------------------------------------------------------

for design in "$odb" "$netlist"; do
    log=$work/cells_$(basename "$design").log
    if CHECK_DESIGN=$design $openroad scripts/check_cells.tcl > "$log" 2>&1; then
        grep -E "^check_cells: PASS" "$log" | sed "s|^|$(basename "$design"): |"
    else
        grep -E "not approved|check_cells" "$log" | head -n 12 | sed "s|^|$(basename "$design"): |"
        failed="$failed cells:$(basename "$design")"
    fi
done

# ------------------------------------------------------------------
# Reserved M7 tracks in the database
# ------------------------------------------------------------------

# check_floorplan.tcl also holds the design to its floorplan targets,
# which are not part of this check. Only its M7 lines count here, and
# the two that cover every supply and signal shape must be present.
log=$work/tracks_database.log
CHECK_ODB=$odb $openroad scripts/check_floorplan.tcl > "$log" 2>&1
lines=$(grep -E "^(pass|FAIL)  .*(M7|DEF)" "$log")
echo "$lines" | sed "s|^|$(basename "$odb"): |"
if ! grep -qE "^pass  no supply shape on a reserved M7 track" <<<"$lines" \
    || ! grep -qE "^pass  no signal shape on a reserved M7 track" <<<"$lines" \
    || grep -qE "^FAIL" <<<"$lines"; then
    failed="$failed tracks:$(basename "$odb")"
fi

# ------------------------------------------------------------------
# Reserved M7 tracks in the abstract
# ------------------------------------------------------------------

log=$work/tracks_abstract.log
if CHECK_ODB=$odb CHECK_LEF=$lef $openroad scripts/check_abstract.tcl > "$log" 2>&1; then
    grep -E "^check_abstract" "$log" | sed "s|^|$(basename "$lef"): |"
else
    grep -E "^FAIL|^ {6}RECT|^check_abstract|Error" "$log" | head -n 12 | sed "s|^|$(basename "$lef"): |"
    failed="$failed tracks:$(basename "$lef")"
fi

if [ -n "$failed" ]; then
    echo "check_handoff: FAIL:$failed"
    exit 1
fi
echo "check_handoff: PASS (approved cells only, every reserved M7 track free)"
