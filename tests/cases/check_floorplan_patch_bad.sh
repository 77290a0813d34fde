#!/usr/bin/env bash
# ==================================================================
# check_floorplan_patch_bad.sh   M7 patch moved onto a reserved track
# ==================================================================
# Copies the final DEF with its first M7 patch moved onto the nearest
# reserved M7 track (x = 16 + 192 k in database units), beside a link
# to the final database, and expects check_floorplan.tcl to fail on it.
set -euo pipefail

odb=$1
work=$2
threads=${3:-4}

def=${odb%.odb}.def
mkdir -p "$work"
ln -sf "$(realpath "$odb")" "$work/6_final.odb"

line=$(grep -m1 -nE '^ *(NEW|\+ ROUTED) M7 \( -?[0-9]+ -?[0-9]+ \) RECT' "$def") || {
    echo "no M7 patch in $def to move"
    exit 1
}
number=${line%%:*}
x=$(sed -E 's/.*M7 \( (-?[0-9]+) .*/\1/' <<<"${line#*:}")
reserved=$(( (x - 16) / 192 * 192 + 16 ))
sed -E "${number}s/M7 \\( $x /M7 ( $reserved /" "$def" > "$work/6_final.def"

if CHECK_ODB=$work/6_final.odb openroad -no_splash -no_init -exit -threads "$threads" \
        scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    echo "check_floorplan passed a patch moved from x = $x to $reserved"
    exit 1
fi
grep -E "^FAIL  no signal shape on a reserved M7 track" "$work/check.log"
