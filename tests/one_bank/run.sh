#!/usr/bin/env bash
# ============================================================================
# run.sh   One-bank bench runs that return to a few flows
# ============================================================================

set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
REPO=$(cd "$HERE/../.." && pwd)
JOBS=${JOBS:-2}

if [ $# -lt 2 ]; then
  echo "usage: $0 OUT SEED... (extra bench plusargs in ARGS)" >&2
  exit 2
fi
OUT=$(realpath -m "$1")
shift
SEEDS=("$@")
ARGS=${ARGS:-}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
cd "$REPO"
mkdir -p "$OUT/logs"

TOP=$(jq -r '.bench.top' design.json)
TIMESCALE=$(jq -r '.bench.timescale // "1ns/1ps"' design.json)
PERIOD=$(jq -r '.clocks[0].period_ns' design.json)
RTL_FILES=$(jq -r '.files[]' design.json)
TB_FILES=$(jq -r '.bench.files[]' design.json)

verilator --binary --timing --timescale "$TIMESCALE" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --top-module "$TOP" -j "$JOBS" --Mdir "$OUT/obj" -o bench \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  sim/*.v $RTL_FILES $TB_FILES > "$OUT/build.log" 2>&1 || {
    grep -m5 '%Error' "$OUT/build.log" >&2
    echo "build failed, see $OUT/build.log" >&2
    exit 1
  }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes as in sign-off: BENCH PASS last, no BENCH FAIL and no error.
failed=0
for seed in "${SEEDS[@]}"; do
  log=$OUT/logs/seed$seed.log
  rc=0
  timeout 600 "$OUT/obj/bench" +test=one_bank_return +seed="$seed" $ARGS \
    +period_ns="$PERIOD" > "$log" 2>&1 || rc=$?
  last=$(sed -E '/^- (.*: Verilog \$finish|S i m u l a t i o n)/,$d' "$log" | grep -v '^\s*$' | tail -1)
  rate=$(sed -nE 's/^FIGURE beat_rate_pct (.*)$/\1/p' "$log")
  verdict=FAIL
  if [ "$rc" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    verdict=PASS
  fi
  printf 'seed %-6s beat_rate_pct %-7s %s  %s\n' "$seed" "${rate:--}" "$verdict" "$log"
  [ "$verdict" = PASS ] || failed=1
done

[ "$failed" = 0 ]
