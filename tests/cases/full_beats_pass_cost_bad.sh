#!/usr/bin/env bash
# ==================================================================
# full_beats_pass_cost_bad.sh   full-beat run with a miscounted pass
# ==================================================================
# Builds the bench from a copy of the checkout in which every beat's
# first pass is counted as an extra one, and expects the full_beats run
# to fail on its pass-cost check.
set -euo pipefail

work=$1
root=$(git rev-parse --show-toplevel)

rm -rf "$work"
mkdir -p "$work/src"
git -C "$root" archive HEAD | tar -x -C "$work/src"
cd "$work/src"

# bad input
before='meas_extra_passes = meas_extra_passes + p - 1;'
after='meas_extra_passes = meas_extra_passes + p;'
grep -qF "$before" tb/hfe_tb.sv || { echo "pass count line not found"; exit 1; }
sed -i "s/$before/$after/" tb/hfe_tb.sv

# build
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
models=$(ls sim/*.v)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module hfe_tb --Mdir "$work/obj" -o bench -j 2 \
    $models $rtl tb/hfe_ref_pkg.sv tb/hfe_stim_pkg.sv tb/hfe_tb.sv > "$work/build.log" 2>&1

# run
"$work/obj/bench" +test=full_beats +seed=12 +period_ns=0.909 > "$work/run.log" 2>&1 || true
if grep -q "^BENCH FAIL: .* extra passes in .* offered cycles" "$work/run.log"; then
    echo "expected failure: $(grep -m1 '^BENCH FAIL' "$work/run.log")"
    exit 0
fi
echo "the pass-cost check did not fail"
exit 1
