#!/usr/bin/env bash
# Error mapper proof
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/formal}
cd "$root"

# Check the tools
for tool in sby yosys yosys-smtbmc z3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
mkdir -p "$out"

# Prove the counting by k-induction
echo "proving error_mapper counting by k-induction on smtbmc z3 (about 3 minutes)"
status=0
sby -f --prefix "$out/mapper" formal/mapper.sby prove > "$out/mapper_prove.out" 2>&1 || status=$?
grep -E "summary|DONE" "$out/mapper_prove.out" || true
if [ "$status" -ne 0 ] || ! grep -q "successful proof by k-induction" "$out/mapper_prove.out"; then
  echo "FAIL: error_mapper proof did not pass (sby status $status)"
  exit 1
fi

# Reach both forwarding paths and a tracked read
echo "covering the forwarding paths"
status=0
sby -f --prefix "$out/mapper" formal/mapper.sby cover > "$out/mapper_cover.out" 2>&1 || status=$?
grep -E "reached cover|unreached|DONE" "$out/mapper_cover.out" || true
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" "$out/mapper_cover.out"; then
  echo "FAIL: error_mapper cover did not pass (sby status $status)"
  exit 1
fi
echo "PASS: error_mapper proof and cover"
