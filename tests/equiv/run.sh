#!/usr/bin/env bash
# ============================================================================
# run.sh   RTL equivalence of hfe against a reference commit
# ============================================================================
#
# Usage: run.sh GOLD_COMMIT OUT_DIR [PATCH]
# PATCH is applied to a copy of the working tree's RTL before the check.

set -euo pipefail

gold_commit=$1
out=$2
patch=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rm -rf "$out"
mkdir -p "$out/gold/src" "$out/gate/src"

# Reference and candidate sources
git -C "$root" archive "$gold_commit" rtl design.json | tar -x -C "$out/gold/src"
cp -r "$root/rtl" "$root/design.json" "$out/gate/src/"
if [ -n "$patch" ]; then
    patch -s -d "$out/gate/src" -p1 < "$patch"
fi

# Flat cycle views
for side in gold gate; do
    EQUIV_ROOT="$out/$side/src" EQUIV_OUT="$out/$side/hfe.il" \
        yosys -q -l "$out/$side/view.log" -c "$here/formal_view.tcl"
done

# Register-matched induction
EQUIV_GOLD="$out/gold/hfe.il" EQUIV_GATE="$out/gate/hfe.il" EQUIV_REPORT="$out/status.txt" \
    yosys -q -l "$out/equiv.log" -c "$here/equiv.tcl"
tail -n 2 "$out/status.txt"
