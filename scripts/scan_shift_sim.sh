#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

build=${BUILD_DIR:-build/fec_analyzer}
jobs=${JOBS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
netlist=${SCAN_NETLIST:-$build/stitched.v}
chain_list=$build/reports/scan_chains.txt
work=$build/scan_sim
start=$(date +%s)

for path in "$netlist" "$chain_list"; do
  if [ ! -f "$path" ]; then
    echo "scan_shift: FAIL, missing $path (run make stitch)"
    exit 1
  fi
done
mkdir -p "$work/cells"

# Copy the kit's gate models for the L and SL flavours
# The kit ships RVT models only. The flavours differ in timing alone, so the names are changed.
echo "scan_shift: preparing cell models"
cell_models=()
for group in AO INVBUF OA SIMPLE; do
  source_model=$(ls "$platform"/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v)
  cell_models+=("$source_model")
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source_model" > "$work/cells/${group}_$flavour.v"
    cell_models+=("$work/cells/${group}_$flavour.v")
  done
done
cell_models+=(tb/cells/sequential_cells.v)
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" tb/cells/sequential_cells.v > "$work/cells/sequential_$flavour.v"
  cell_models+=("$work/cells/sequential_$flavour.v")
done

# Reduce the chain list to index, length and polarity
awk 'NR > 1 { print $1, $3, ($4 == "inverting") }' "$chain_list" > "$work/chains.txt"

# Build the simulator
echo "scan_shift: compiling $netlist with Verilator, log in $work/verilator.log"
if ! verilator --binary --top-module scan_shift_tb -Mdir "$work/obj" --build-jobs "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
    -CFLAGS -O1 \
    tb/scan_shift_tb.sv "$netlist" sim/*.v "${cell_models[@]}" > "$work/verilator.log" 2>&1; then
  tail -20 "$work/verilator.log"
  echo "scan_shift: FAIL, Verilator build failed"
  exit 1
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift from a random start state
status=0
"$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  | tee "$work/shift.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^scan_shift: PASS" "$work/shift.log"; then
  echo "scan_shift: FAIL after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "scan_shift: done in $(( $(date +%s) - start )) s"
