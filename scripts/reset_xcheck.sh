#!/usr/bin/env bash
# Four-state reset check in Icarus
# Usage: scripts/reset_xcheck.sh [+skip_reset]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# compile the design, the macro models and the kit cells that the wrappers use
echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  $files sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" tb/reset_xcheck_tb.sv 2>&1 | grep -v "warning: " || true
test -s "$out/xcheck.vvp"

# run and judge the verdict line
echo "xcheck: simulating"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log" && ! grep -q "^XCHECK FAIL" "$out/xcheck.log"
