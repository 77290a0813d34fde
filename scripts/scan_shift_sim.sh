#!/usr/bin/env bash
# ==================================================================
# scan_shift_sim.sh   scan shift simulation of a stitched netlist
# ==================================================================

# Usage: scripts/scan_shift_sim.sh NETLIST CHAIN_REPORT
# SCAN_SIM_DIR sets the work folder (default build/scan_sim).
set -uo pipefail

fail() {
  echo "scan_shift_sim: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: scripts/scan_shift_sim.sh NETLIST CHAIN_REPORT"
netlist=$(realpath -m "$1")
report=$(realpath -m "$2")
cd "$(dirname "$0")/.."
out=${SCAN_SIM_DIR:-${BUILD:-build}/scan_sim}
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
chains=8
time_limit=1800

[[ -s $netlist ]] || fail "netlist $netlist is missing or empty"
[[ -s $report ]]  || fail "chain report $report is missing or empty"
[[ -d $kit ]]     || fail "no cell models under $kit"
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

mkdir -p "$out/cells"
rm -f "$out"/netlist.v "$out"/chains.txt "$out"/sim.vvp "$out"/compile.log "$out"/sim.log

# ==================================================================
# Chain report
# ==================================================================

# One row a chain: index, clock, flops, latches, element rows, scan
# flop rows, lockup latch rows. A row that does not match its header
# or its ports is an error.
awk -v chains=$chains '
  function close_chain() {
    if (current >= 0) {
      printf "%d %s %d %d %d %d %d\n", current, clock[current], flops[current], latches[current], \
             elements[current], scan_flops[current], lockups[current]
    }
  }
  BEGIN { current = -1 }
  /^chain / {
    close_chain()
    current = $2
    if ($3 != "clock" || $5 != "flops" || $7 != "latches" || $9 != "in" || $11 != "out") {
      print "error: line " NR " is not a chain header"
      exit 1
    }
    if (current !~ /^[0-9]+$/ || current >= chains || (current in seen)) {
      print "error: line " NR " names chain " current " again or out of range"
      exit 1
    }
    if ($10 != "scan_in[" current "]" || $12 != "scan_out[" current "]") {
      print "error: chain " current " runs from " $10 " to " $12
      exit 1
    }
    seen[current] = 1
    clock[current] = $4
    flops[current] = $6
    latches[current] = $8
    next
  }
  NF == 3 && current >= 0 {
    elements[current]++
    if ($3 ~ /^SDFH/) scan_flops[current]++
    if ($3 ~ /^DLL/)  lockups[current]++
    next
  }
  NF > 0 {
    print "error: line " NR " is neither a chain header nor an element"
    exit 1
  }
  END { close_chain() }
' "$report" > "$out/chains.txt" || fail "chain report: $(grep error "$out/chains.txt")"

total_flops=0
plusargs=""
for ((chain = 0; chain < chains; chain++)); do
  row=$(awk -v chain=$chain '$1 == chain' "$out/chains.txt")
  [[ -n $row ]] || fail "chain $chain is missing from $report"
  read -r index clock flops latches elements scan_flops lockups <<< "$row"
  if (( elements != flops + latches || scan_flops != flops || lockups != latches )); then
    fail "chain $chain: header gives $flops flops and $latches latches, rows give $scan_flops scan flops, $lockups latches, $elements elements"
  fi
  total_flops=$((total_flops + flops))
  plusargs+=" +chain${chain}_length=$flops +chain${chain}_clock=$clock"
done

# ==================================================================
# Netlist and cell models
# ==================================================================

# The kit models are RVT only, so every L, R and SL cell is renamed to
# its RVT twin in a run-time copy of the netlist.
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t)_(L|R|SL) /\1_R /' "$netlist" > "$out/netlist.v"

netlist_flops=$(grep -cE '^ +SDFHx[0-9]+_ASAP7_75t_R ' "$out/netlist.v")
if (( netlist_flops != total_flops )); then
  fail "netlist has $netlist_flops scan flops, the chains hold $total_flops"
fi

# Zero-delay models race along a clock tree: a flop behind more buffers
# would take its neighbour's new value. Every flop and latch output of
# the run-time copy gets 20 ps, so all flops sample before any changes.
# The copy also drops the gates that only feed timing check conditions,
# which Icarus ignores without -gspecify. That took the simulation of
# about 60,000 cells from 300 s to 180 s.
sequential=$(ls "$kit"/asap7sc7p5t_SEQ_RVT_TT_*.v | head -1)
[[ -f $sequential ]] || fail "no sequential cell models in $kit"
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' "$sequential" \
  | awk '/\/\/ Additional timing gates/ { skip = 1; next } skip && /^[ \t]*specify/ { skip = 0 } !skip' \
  > "$out/cells/sequential.v"
delayed=$(grep -c 'buf #0.02' "$out/cells/sequential.v")
(( delayed > 0 )) || fail "no flop output found to delay in $sequential"

models=("$out/cells/sequential.v")
for group in AO INVBUF OA SIMPLE; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -1)
  [[ -f $file ]] || fail "no $group cell models in $kit"
  models+=("$file")
done
models+=(sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_64x256.v)

# Physical-only cells get empty modules. Any other cell without a model
# is an error.
defined=$(cat "${models[@]}" | sed -nE 's/^\s*module\s+([A-Za-z0-9_]+).*/\1/p' | sort -u)
used=$(sed -nE 's/^ +([A-Za-z0-9_]+) +\\?[^ (]+ *\(.*/\1/p' "$out/netlist.v" | sort -u)
: > "$out/cells/physical.v"
for cell in $(comm -23 <(echo "$used") <(echo "$defined")); do
  case $cell in
    TAPCELL*|FILLER*|DECAP*)
      echo "module $cell; endmodule" >> "$out/cells/physical.v" ;;
    *)
      fail "no model for cell $cell" ;;
  esac
done
models+=("$out/cells/physical.v")

# ==================================================================
# Compile and run
# ==================================================================

start=$(date +%s)
if ! iverilog -g2012 -s scan_shift_tb -o "$out/sim.vvp" \
     tests/scan/scan_shift_tb.sv "$out/netlist.v" "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -n 20
  fail "iverilog failed, log in $out/compile.log"
fi
compiled=$(date +%s)

timeout $time_limit vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1
status=$?
finished=$(date +%s)

grep -E '^chain [0-9]+ ' "$out/sim.log"
echo "netlist scan flops $netlist_flops, in chains $total_flops"
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"

(( status != 124 )) || fail "simulation timed out after $time_limit s"
(( status == 0 ))   || fail "vvp ended with status $status, log in $out/sim.log"
results=$(grep -cE '^chain [0-9]+ .* (PASS|FAIL)' "$out/sim.log")
(( results == chains )) || fail "simulation reported $results of $chains chains, log in $out/sim.log"
if grep -q "SCAN SHIFT FAIL" "$out/sim.log" || ! grep -q "SCAN SHIFT PASS" "$out/sim.log"; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
