#!/usr/bin/env bash
# Known testbench misses
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/fec_analyzer}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
jobs=${JOBS:-4}
work=$build/known_misses
start=$(date +%s)
mkdir -p "$work"

# Each miss: bench run, and the line that its listed failure prints
# The run must end in BENCH FAIL with exactly that one error. A pass or any other failure
# fails this script, so that a fix or a new fault is seen.
misses=(
  "reset_subset|+test=reset_subset +seed=1|^reset_subset: garbled flit"
  "lock_subset|+test=lock_subset +seed=1|^lock_subset: garbled flit"
)
if [ -n "${KNOWN_MISSES:-}" ]; then
  IFS=';' read -r -a misses <<< "$KNOWN_MISSES"
fi

# Collect the sources
for path in design.json "$platform"/verilog/stdcell; do
  if [ ! -e "$path" ]; then
    echo "known_misses: FAIL, missing $path"
    exit 1
  fi
done
read -r -a sources < <(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
cell_models=("$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF}_RVT_TT_*.v tb/cells/sequential_cells.v)

# Build the bench
echo "known_misses: compiling the bench with Verilator, log in $work/verilator.log"
if ! verilator --binary --timing --timescale 1ns/1ps --top-module fec_analyzer_tb -Mdir "$work/obj" \
    -o bench --build-jobs "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique -I./tb -I./rtl -CFLAGS -O1 \
    sim/*.v "${cell_models[@]}" "${sources[@]}" > "$work/verilator.log" 2>&1; then
  tail -20 "$work/verilator.log"
  echo "known_misses: FAIL, Verilator build failed"
  exit 1
fi
echo "known_misses: compiled in $(( $(date +%s) - start )) s"

# Run each miss and hold it to its listed failure
failed=0
for entry in "${misses[@]}"; do
  IFS='|' read -r name plusargs pattern <<< "$entry"
  log=$work/$name.log
  read -r -a args <<< "$plusargs"
  status=0
  timeout 120 "$work/obj/bench" +verilator+seed+1 "${args[@]}" +period_ns=1 > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "known_misses: FAIL, $name timed out"
    failed=1
  elif grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "known_misses: FAIL, $name now passes; take it off the list of misses"
    failed=1
  elif grep -q "^BENCH FAIL: 1 errors" "$log" && grep -q -E "$pattern" "$log"; then
    echo "known_misses: $name fails as listed: $(grep -m1 -E "$pattern" "$log")"
  else
    echo "known_misses: FAIL, $name fails otherwise than listed (exit $status), log in $log"
    grep -E "BENCH FAIL|Error|error" "$log" | head -5
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "known_misses: FAIL after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "known_misses: PASS, ${#misses[@]} listed misses fail as listed, in $(( $(date +%s) - start )) s"
