#!/usr/bin/env bash
# Error mapper proof against a mapper without forwarding
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/formal}/broken
cd "$root"

for tool in sby yosys yosys-smtbmc z3 python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Remove the forwarding from a copy of the mapper
echo "writing $out/error_mapper.sv with forwarding removed"
python3 - rtl/error_mapper.sv "$out/error_mapper.sv" <<'PYTHON'
import re
import sys

source = open(sys.argv[1]).read()
pattern = re.compile(r"if \(write_valid\[lane\] && write_address\[lane\] == modify_address\[lane\]\) begin"
                     r".*?base\[lane\] = read_data\[lane\];\s*end", re.DOTALL)
broken, count = pattern.subn("base[lane] = read_data[lane];", source)
if count != 1:
    sys.exit("FAIL: forwarding mux not found in " + sys.argv[1])
open(sys.argv[2], "w").write(broken)
PYTHON

# Run the same proof on the copy
sed -e "s#^rtl/error_mapper.sv#$out/error_mapper.sv#" \
    -e "s#^rtl/#$root/rtl/#" -e "s#^formal/#$root/formal/#" \
    formal/mapper.sby > "$out/mapper_broken.sby"
echo "running the k-induction proof on the copy"
status=0
sby -f --prefix "$out/mapper" "$out/mapper_broken.sby" prove > "$out/mapper_broken.out" 2>&1 || status=$?
grep -E "summary|DONE" "$out/mapper_broken.out" || true

# Expect the counting assertion to fail, nothing else
line=$(grep -n "assert (after_issue == reference + issued_count);" formal/mapper_proof.sv | cut -d: -f1)
if [ -z "$line" ]; then
  echo "FAIL: counting assertion not found in formal/mapper_proof.sv"
  exit 1
fi
if [ "$status" -ne 2 ] && [ "$status" -ne 4 ]; then
  echo "FAIL: expected the proof to fail on the copy (sby status $status)"
  exit 1
fi
if ! grep -q "failed assertion .* at mapper_proof.sv:$line\." "$out/mapper_broken.out"; then
  echo "FAIL: the copy failed, but not on the counting assertion at line $line"
  exit 1
fi
echo "PASS: the proof fails on the mapper without forwarding, at the counting assertion"
