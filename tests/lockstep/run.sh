#!/usr/bin/env bash
# ============================================================================
# run.sh   Lock-step bench runs of two extractor versions
# ============================================================================

set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$HERE/../.." && pwd)
JOBS=${JOBS:-6}
MINUTES=${MINUTES:-10}

if [ $# -lt 3 ]; then
  echo "usage: $0 REFERENCE CANDIDATE OUT" >&2
  echo "each side is a commit of $REPO, or a folder with rtl, sim, tb and design.json" >&2
  exit 2
fi
GOLD=$1
CAND=$2
OUT=$3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# OUT is emptied first, so it must be a folder named lockstep* of its own
case $(basename "$(realpath -m "$OUT")") in
  lockstep*) ;;
  *) echo "OUT must be a folder named lockstep*" >&2; exit 2 ;;
esac
rm -rf "$OUT"
mkdir -p "$OUT/gold/src" "$OUT/cand/src" "$OUT/logs"

export_tree() {
  if [ -d "$1" ]; then
    cp -r "$1"/rtl "$1"/sim "$1"/tb "$1"/design.json "$2"/
  else
    git -C "$REPO" archive "$1" rtl design.json sim tb | tar -x -C "$2"
  fi
}

export_tree "$GOLD" "$OUT/gold/src"
export_tree "$CAND" "$OUT/cand/src"

# ----------------------------------------------------------------------------
# Module prefixes
# ----------------------------------------------------------------------------
# Every module and package declared in a side's RTL and macro models gets the
# side's prefix, in declarations and in every use, so both sides build as one.
prefix_tree() {
  local side=$1
  local src=$OUT/$side/src
  local dst=$OUT/$side/rtl
  local files names
  mkdir -p "$dst"
  files=$(cd "$src" && { jq -r '.files[]' design.json; ls sim/*.v; })
  names=$(cd "$src" && sed -nE 's/^[[:space:]]*(module|package)[[:space:]]+([A-Za-z_][A-Za-z0-9_]*).*/\2/p' $files | sort -u | paste -sd'|')
  for file in $files; do
    sed -E "s/\\b($names)\\b/${side}_\\1/g" "$src/$file" > "$dst/$(basename "$file")"
    echo "$dst/$(basename "$file")"
  done > "$OUT/$side/files.txt"
}

prefix_tree gold
prefix_tree cand

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The bench and its runs are the candidate's.
BENCH=$OUT/cand/src
if ! diff -r -q "$OUT/gold/src/tb" "$BENCH/tb" > /dev/null; then
  echo "note: the two benches differ; the candidate's is used"
fi

TOP=$(jq -r '.bench.top' "$BENCH/design.json")
TIMESCALE=$(jq -r '.bench.timescale // "1ns/1ps"' "$BENCH/design.json")
PERIOD=$(jq -r '.clocks[0].period_ns' "$BENCH/design.json")
TB_FILES=$(jq -r '.bench.files[]' "$BENCH/design.json" | sed "s|^|$BENCH/|")

# Flags follow the bench check of sign-off, except that duplicate modules
# are reported, because one would hide a missed prefix.
verilator --binary --timing --timescale "$TIMESCALE" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$TOP" -j "$JOBS" --Mdir "$OUT/obj" -o bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  $(cat "$OUT/gold/files.txt") $(cat "$OUT/cand/files.txt") \
  "$HERE/hfe_lockstep.sv" $TB_FILES > "$OUT/build.log" 2>&1 || {
    grep -m5 '%Error' "$OUT/build.log" >&2
    echo "build failed, see $OUT/build.log" >&2
    exit 1
  }

if grep -q 'MODDUP' "$OUT/build.log"; then
  grep 'MODDUP' "$OUT/build.log" >&2
  echo "a module is declared twice, see $OUT/build.log" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The error limit lets a run go on after the wrapper's first $error, so that
# every mismatch is counted.
jq -r '.bench.plusargs[]' "$BENCH/design.json" > "$OUT/plusargs.txt"

run_one() {
  local args=$1
  local name
  name=$(echo "${args//+/}" | tr ' ' ',')
  cd "$OUT"
  timeout $((MINUTES * 60)) ./obj/bench +verilator+seed+1 +verilator+error+limit+1000000 \
    $args +period_ns="$PERIOD" > "logs/$name.log" 2>&1
  echo $? > "logs/$name.rc"
}
export -f run_one
export OUT PERIOD MINUTES

tr '\n' '\0' < "$OUT/plusargs.txt" | xargs -0 -P "$JOBS" -I{} bash -c 'run_one "$1"' _ {}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# A run passes the bench when its last line before the finish report is
# BENCH PASS, with no BENCH FAIL and no error other than the wrapper's.
summary=$OUT/summary.txt
printf '%-44s %-6s %4s %6s %9s %8s %11s %6s  %s\n' run bench exit errors cycles ring mismatches idle first > "$summary"
while read -r args; do
  name=$(echo "${args//+/}" | tr ' ' ',')
  log=$OUT/logs/$name.log
  rc=$(cat "$OUT/logs/$name.rc")
  last=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$log" \
         | grep -vE '^(LOCKSTEP |FIGURE |%Error: .*hfe_lockstep\.sv|\s*$)' | tail -1)
  errors=$(grep '%Error\|%Fatal' "$log" | grep -vc 'hfe_lockstep\.sv' || true)
  verdict=FAIL
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" && [ "$errors" = 0 ]; then
    verdict=PASS
  fi
  cycles=$(sed -nE 's/^LOCKSTEP CYCLES ([0-9]+) MISMATCHES ([0-9]+)$/\1/p' "$log")
  count=$(sed -nE 's/^LOCKSTEP CYCLES ([0-9]+) MISMATCHES ([0-9]+)$/\2/p' "$log")
  ring=$(sed -nE 's/^LOCKSTEP RING CYCLES ([0-9]+)$/\1/p' "$log")
  idle=$(sed -nE 's/^LOCKSTEP IDLE MISMATCHES ([0-9]+)$/\1/p' "$log")
  first=$(grep -m1 '^LOCKSTEP MISMATCH ' "$log" | cut -d' ' -f3-4 || true)
  printf '%-44s %-6s %4s %6s %9s %8s %11s %6s  %s\n' "$name" "$verdict" "$rc" "$errors" \
    "${cycles:--}" "${ring:--}" "${count:--}" "${idle:--}" "${first:--}" >> "$summary"
done < "$OUT/plusargs.txt"

cat "$summary"

# A run fails on a bench verdict other than PASS or on a mismatch outside
# the idle record fields.
awk 'NR > 1 && ($2 != "PASS" || ($7 == "-" ? 1 : $7 - $8) > 0) { bad++ } END { exit bad > 0 }' "$summary" || {
  echo "LOCKSTEP FAIL"
  exit 1
}
echo "LOCKSTEP PASS"
